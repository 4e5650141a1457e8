own_checks_3: the project's own checks in make_signoff_1
========================================================

Run by ``make signoff`` after the three sign-off runs, on lane-final-4,
estimator-final-3 and top-final-4:

* targets: lane 10 passed; top 10 passed; estimator 9 passed, 1 failed
  (utilisation 55.3% outside 50 to 54%; SLVT 12.0%).
* scan shift: ``SCAN SHIFT PASS`` for the lane, the estimator and the top.
* four-state run of the top on the three final netlists: ``FOUR STATE
  PASS``.
* flat timing (``build/checks/flat/summary.csv``), FAIL: at SS the whole
  design's setup -80.4 ps (inside the estimator), hold -7.2 ps, and
  ``fft_align_o`` -486.5 ps at the pin; at FF lane 3 to the east station
  hold -9.6 ps over 169 paths, the whole design's hold -31.9 ps, inside the
  estimator hold -5.0 ps.
