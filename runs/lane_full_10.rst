lane_full_10: the lane at 54% misses by 0.8 ps of hold and 12 ps of slew
========================================================================

Rebuilt from the tree stage at 4 threads (lane-final-8) with the lane's
hold repair at 20 ps of margin (lane_full_9 missed by 4.8 ps at 10 ps).
``make signoff-lane SIGNOFF_ARGS=--record`` ended:

::

    SIGNOFF FAIL eq_lane (not signed off): 25 passed; failed: slack, electrical
    fail hold/func/FF: -0.00084 ns (at least 0), stream_west_i[104] to stream_east_o[68]$_DFF_P_/D; 2 of 5887 endpoints miss
    fail slew/func/SS: 1 pins over; worst u_correlator.g_row[2].g_column[3].u_multiplier/sum[14]$_DFF_P_/SI 0.3322 ns (at most 0.32)

The flow's own session on the final database reads the hold path at
+0.7 ps. The stream stations' input paths lost 19 ps of their 20 ps
margin between global and detailed route, as in lane_full_9, and the
threshold swaps of the final stage cannot make up the last picosecond.
The slew miss is a scan link of 56 um from a coefficient store flop, an
SDFHx1 already of the fastest flavour, so no swap helps either; global
route had repaired it to its 10% margin. Both need cells the router
places, so the lane is routed again with 25 ps of hold margin and a 25%
slew margin at global route (lane-final-9).

=============================  ==============  ==============
figure                         lane_full_9     lane_full_10
=============================  ==============  ==============
utilisation (final)            53.3%           54.5%
setup at SS                    +16.5 ps        +37.8 ps
hold at FF                     -4.8 ps (7)     -0.8 ps (2)
worst slew at SS               306.7 ps        332.2 ps (1)
IR drop VDD / VSS              0.86% / 0.88%   0.83% / 0.88%
port skew at SS                16.7 ps         20.0 ps
clock slew at TT               24.0 ps         23.8 ps
power (TT, workload)           43.0 mW         43.3 mW
=============================  ==============  ==============

Coverage 100% of lines and branches; mutants 30 of 30 and 20 of 20.
