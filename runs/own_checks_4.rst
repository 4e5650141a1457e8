own_checks_4: the project's own checks on this pass's final databases
=====================================================================

``make -k -j4 own-checks`` on lane-final-6, estimator-final-4 and
top-final-5 (the supply-pin flow):

* targets: lane 10 passed; top 10 passed (channels at most 12 um, SLVT
  3.7%); estimator 9 passed, 1 failed (utilisation 55.9% outside 50 to
  54%; SLVT 11.5%).
* scan shift: ``SCAN SHIFT PASS`` for the lane, the estimator and the top.
* four-state run of the top on the three final netlists: ``FOUR STATE
  PASS``.
* flat timing (``build/checks/flat/summary.csv``), FAIL: at SS setup
  -63.6 ps inside the estimator (the whole design's worst), and
  ``fft_align_o`` -500.5 ps at the pin; at FF hold -3.9 ps from lane 3 to
  the east station (169 paths; -9.6 ps in own_checks_3) and -1.3 ps inside
  the estimator. Every other bus segment of the bus plan passes at both
  corners.

=====================================  ==============  ==============
flat timing                            own_checks_3    own_checks_4
=====================================  ==============  ==============
whole design setup at SS               -80.4 ps        -63.6 ps
whole design hold at FF                -31.9 ps        -3.9 ps
lane 3 to east station, hold at FF     -9.6 ps         -3.9 ps
inside the estimator, hold at FF       -5.0 ps         -1.3 ps
=====================================  ==============  ==============
