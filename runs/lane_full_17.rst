lane_full_17: the lane on the netlist of the changed checks
===========================================================

Part of make_signoff_6, on make_signoff_5's build folder. Commit cf6fbdb
changed only assertion code in the lane's RTL (its protocol checks arm
after a reset held two cycles), but Yosys gave the lane a different
netlist from it: 19,309 cells against 19,221 (``synth_stat.txt``: area
2,489.9 against 2,478.8 um2, the same 2,657 flops). The lane was therefore built
again from its floorplan, four threads, 03:22 to 05:26 UTC, and signed off
with ``--record`` from 05:46 to 06:16.

Its global route stopped twice on GRT-0183 (heap underflow during 3D maze
routing, on ``net7593``) inside the slew repair after timing repair. The
first wrapper, on ``global_route`` (commit cb045e4), did not catch it, as
the error came from the router's incremental route inside the repair;
commit 444188c catches it in the lane's ``repair_design`` wrapper, takes
the tree's non-default rules off (24 nets), routes again in full and
repairs once more, which then passed (``figure: grt_0183_ndr_nets 24``).

=============================  ====================  ====================
figure                         lane_full_16          lane_full_17
=============================  ====================  ====================
verdict                        PASS (27 passed)      PASS (27 passed)
setup at SS                    +39.7 ps              +3.0 ps
setup at TT                    not recorded here     +97.0 ps
hold at FF                     +4.7 ps               +9.8 ps
port skew                      18.2 ps               21.6 ps
clock pin slew at TT           21.7 ps               58.8 ps
IR drop                        0.94% / 0.88%         0.88%
power                          43.5 mW               43.9 mW
cells / utilisation            26,304 / 55.2%        27,433 / 55.9%
=============================  ====================  ====================

The clock pin slew rose from 21.7 to 58.8 ps against sign-off's 60 ps,
with the tree's non-default rules off; its cause was not read. Setup
closed with 3.0 ps to spare against 39.7 ps on the earlier netlist. Both
stand within their limits, but with little room.
