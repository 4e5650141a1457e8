lane_full_6: the lane in the first timed make signoff
=====================================================

Built by ``make -k -j4 signoff SIGNOFF_ARGS=--record`` from an empty build
folder on commit 10abee4 (make_signoff_1), at the lane's pinned 4 threads
(lane-final-4): synthesis to GDS and views in 48 minutes beside the
estimator's build. This build carries the scan chains that start and end
at the flops nearest their ports and the lane grid without the supply vias
at the memories' pin columns (44 removed). Flow figures at the final
stage: setup +15.3 ps, hold +3.1 ps, 23,573 cells, utilisation 55.2%,
SLVT 22.3%, 0 router violations.

``signoff run signoff/eq_lane.toml --out build/signoff/eq_lane -j 3
--record`` (26 minutes) ended:

::

    FAIL  clocks       8 of 10 items passed, 1219 s
            fail slew/func/TT: 67.949 ps (at most 60), u_correlator.g_row[2].g_column[2].u_multiplier/product_o[10]$_DFF_P_/CLK; 1 of 2657 pins over
    SIGNOFF FAIL eq_lane (not signed off): 26 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures (``runs/signoff.csv``): setup +13.7 ps (SS), hold +3.3 ps (FF),
power 43.3 mW, wire 177,410 um; IR 0.78% (VSS) and 0.70% (VDD) against
1.0%; drc passed on 36 of 143 windows.

Cause of the one miss, read in the final database: the pin hangs on
``clknet_leaf_22_u_correlator.stage_clk``, whose BUFx16f drives twelve
registers spread over 50 um in x. The leaf split that the next pass carries
(``split_long_leaves``, 40 um) is the fix; lane_full_7 shows it.
