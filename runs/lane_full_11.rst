lane_full_11: the lane signs off at 2,416 sites
===============================================

Rebuilt from the tree stage at 4 threads (lane-final-9) with hold repaired
to 20 ps at the tree stage and to 25 ps at global route, and slew to a 25%
margin at global route (``flow/lane/route.tcl``). ``make signoff-lane
SIGNOFF_ARGS=--record`` ran ``signoff run signoff/eq_lane.toml --out
build/signoff/eq_lane -j 3 --record`` in 29 minutes and ended:

::

    SIGNOFF PASS eq_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    setup_slack_ns=0.030137 hold_slack_ns=0.00474 power_mw=43.488
    slew/func/SS 0 pins over; worst u_correlator.g_row[2].g_column[3].u_multiplier/sum[14]$_DFF_P_/SI 0.2907 ns (at most 0.32)
    port_skew/func/SS/core_clk 0.0165 ns (at most 0.05)

Global route read hold +19.6 ps and setup +6.6 ps after its repair, and the
router finished with no violation. The scan link that had 332.2 ps of slew
now has 290.7 ps.

=============================  ==============  ==============  ==============
figure                         lane_full_9     lane_full_10    lane_full_11
=============================  ==============  ==============  ==============
hold margin, tree / route      10 / 10 ps      20 / 20 ps      20 / 25 ps
utilisation (final)            53.3%           54.5%           55.1%
setup at SS                    +16.5 ps        +37.8 ps        +30.1 ps
hold at FF                     -4.8 ps (7)     -0.8 ps (2)     +4.7 ps
worst slew at SS               306.7 ps        332.2 ps (1)    290.7 ps
IR drop VDD / VSS              0.86% / 0.88%   0.83% / 0.88%   0.83% / 0.88%
port skew at SS                16.7 ps         20.0 ps         16.5 ps
clock slew at TT               24.0 ps         23.8 ps         22.0 ps
power (TT, workload)           43.0 mW         43.3 mW         43.5 mW
=============================  ==============  ==============  ==============

Coverage 100% of lines and branches; mutants 30 of 30 and 20 of 20. The
targets check passes on the final database (utilisation 55.1% in the band
of 52 to 56%, SLVT 20.1%), and the scan shift runs all three chains
(2,657 flops). The layout is drawn in ``runs/lane_final.png``.
