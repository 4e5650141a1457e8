own_checks_2: flat timing and targets on this pass's final netlists
====================================================================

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

Scan shift and the four-state run were not rerun in this pass; their
last results are own_checks_1's.
