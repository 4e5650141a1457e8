lane_full_9: the lane at 54% misses hold by 4.8 ps
==================================================

Built from synthesis at 4 threads (lane-final-7) on a core of 2,416 sites
(130.46 um), widened from 2,352 for the outline of the strip (the
floorplan document, Outline of the strip). ``make signoff-lane
SIGNOFF_ARGS=--record`` ran ``signoff run signoff/eq_lane.toml --out
build/signoff/eq_lane -j 3 --record`` in 30 minutes and ended:

::

    SIGNOFF FAIL eq_lane (not signed off): 26 passed; failed: slack
    fail hold/func/FF: -0.004774 ns (at least 0), stream_west_i[40] to stream_east_o[4]$_DFF_P_/D; 7 of 5887 endpoints miss
    fail hold/func/TT: -0.000455 ns (at least 0), stream_west_i[40] to stream_east_o[4]$_DFF_P_/D; 1 of 5887 endpoints miss
    ir drop/VSS  0.87514 % (at most 1); drop/VDD 0.855 % (at most 1)
    port_skew/func/SS/core_clk  0.016736 ns (at most 0.05)

The stream station's registers capture straight from the west pins across
the lane. The flow's own session on the final database reads the same
path at -5.0 ps at FF: the capture register's leaf (``clkbuf_leaf_49``,
35.1 ps) clocks it 36 ps after the register that the budgets count from,
and the input buffer and 100 um of wire give 41 ps. The threshold swaps of
the final stage had already made the other stations' input buffers RVT
and cannot slow this one enough. The fix is a 20 ps hold margin for the
lane's repairs at the tree and global route stages (lane-final-8).

=============================  ==============  ==============
figure                         lane_full_8     lane_full_9
=============================  ==============  ==============
core                           2,352 sites     2,416 sites
utilisation (final)            55.3%           53.3%
IR drop VDD / VSS              0.81% / 0.88%   0.86% / 0.88%
setup at SS                    +12.0 ps        +16.5 ps
hold at FF                     +3.8 ps         -4.8 ps (7)
clock slew at TT               23.1 ps         24.0 ps
port skew at SS                19.6 ps         16.7 ps
power (TT, workload)           43.3 mW         43.0 mW
=============================  ==============  ==============

Coverage 100% of lines and branches; mutants 30 of 30 and 20 of 20.
