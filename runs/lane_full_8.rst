lane_full_8: the lane signs off
===============================

Built from synthesis at 4 threads (lane-final-6) by ``make -k -j3
signoff`` on the supply-pin branch, with the pin boxes that a strap ending
under an M8 strap keeps (commit 02eae7d). The first sign-off run of this
build failed only on the stale pending row for clocks; with the row
removed, ``signoff run signoff/eq_lane.toml --out build/signoff/eq_lane
-j 3 --record`` ended:

::

    SIGNOFF PASS eq_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    ir drop/VDD  0.80757 % (at most 1), 5.65 mV at clkbuf_memory_12682 (101.466, 100.71)
    ir drop/VSS  0.87514 % (at most 1), 6.13 mV at u_coef_store.g_macro[1].u_regfile.u_macro (108.12, 86.64)
    slew/func/TT 23.084 ps (at most 60) ... 0 of 2657 pins over

The lane's VDD pins gained 24 boxes (264 a net, from 240), one at the
north end of each strap, so the memories' row is fed from the strap above
it.

=============================  ==============  ==============
figure                         lane_full_7     lane_full_8
=============================  ==============  ==============
IR drop VDD / VSS              1.08% / 0.88%   0.81% / 0.88%
setup at SS                    +12.0 ps        +12.0 ps
hold at FF                     +3.8 ps         +3.8 ps
clock slew at TT               within 60 ps    23.1 ps
port skew at SS                                19.6 ps
power (TT, workload)           43.3 mW         43.3 mW
=============================  ==============  ==============

Coverage 100% of lines and branches; mutants 30 of 30 and 20 of 20.
