own_checks_2: the own checks on this pass's final netlists
=========================================================

``make flat-timing`` on lane-final-3, estimator-final-2 and top-final-3
(the top built on the estimator's tree-stage views of the same build),
both corners side by side on 2 threads each (225 s and 153 s): FAILED,
6 failures at the slow corner and 5 at the fast one
(``build/checks/flat/summary.rpt``):

::

    design         whole design              setup  -133.2 ps                         41760 paths
    inside         u_estimator               setup  -133.2 ps                         14697 paths
    inside         top                       setup   -26.8 ps                          2230 paths
    design         whole design              hold    -33.9 ps (slow)   -92.2 ps (fast)
    inside         u_estimator               hold    -33.9 ps (slow)   -92.2 ps (fast)
    inside         top                       hold                        -3.1 ps (fast)
    result         lane 3 to east station    hold                        -8.3 ps (fast)   169 paths
    accumulation   lane 3 to top station     hold                        -2.9 ps (fast)   307 paths
    alignment      fft_align_o at the pin    setup  -469.3 ps                              13 paths

Every other bus segment of the bus plan (stream, result, accumulation,
coefficient, status, configuration, commit and reset, between every pair
of levels) meets setup at SS and hold at both corners. The accumulation
bus into the estimator, -250.6 ps of hold at FF in own_checks_1, now has
+2.5 ps; the reset into the estimator +15.7 ps (-1.6 ps before).

``make targets-final-estimator`` on estimator-final-2: 9 passed, 1
failed, "utilisation 54.4% lies outside 50.0% to 54.0% for a final
design (target 52%)"; SLVT 12.9%. ``make targets-final-top`` on
top-final-3: 10 passed, 0 failed.

``make scan-shift-estimator`` on estimator-final-2: ``SCAN SHIFT PASS
estimator``, 7,168 flops on 8 passing chains of 8 (1,152 shift cycles at
10 ns, 77 s). ``make scan-shift-top`` on top-final-3 with both
partitions' netlists: ``SCAN SHIFT PASS top``, 19,196 flops on 23
passing chains of 23 (271 s). ``make four-state``: ``FOUR STATE PASS``
(42 s), with its note "not judged: unknown bits in the last cycle,
cr_data_o 0 of 160, ring_data_o 0 of 16".

The first tries of the last two stopped on the top's ICGx4 port gates:
the scripts' own clock-gate model (``scripts/netlist_sim.py``) was
written for ICGx1 only ("no model or netlist for ICGx4_ASAP7_75t_L",
and Icarus "Unknown module type"). The model now covers every drive of
the kit's gate, whose function is the same.
