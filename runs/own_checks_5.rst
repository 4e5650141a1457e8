own_checks_5: the project's own checks on this pass's final databases
=====================================================================

``make -k -j3 own-checks`` on lane-final-9, estimator-final-5 and
top-final-9:

* targets: lane 10 passed (utilisation 55.1%, SLVT 20.1%); top 10
  passed (channels at most 12 um, SLVT 3.3%); estimator 9 passed, 1
  failed (utilisation 54.2% outside 50 to 54%; SLVT 12.7%).
* scan shift: ``SCAN SHIFT PASS`` for the lane, the estimator and the top.
* four-state run of the top on the three final netlists: ``FOUR STATE
  PASS``.
* gate-level latency on the three final netlists: ``GATE LATENCY PASS``,
  10 cycles on all four subcarriers over 1,405 results each.
* flat timing (``build/checks/flat/summary.csv``, 178 s at SS and 124 s
  at FF), FAIL on three rows: lane 3's accumulation bus into the first
  top station misses setup at SS by 23.9 ps (307 paths), and the
  estimator misses setup at SS by 57.8 ps and hold at FF by 5.2 ps inside
  itself, which are also the whole design's worst. Every other bus
  segment passes at SS and FF, and so do the port paths of both sides
  with and without common-path credit below ``clk_i`` (worst: west
  inputs +16.3 ps setup at SS, east inputs +6.6 ps hold at FF).

=====================================  ==============  ==============
flat timing                            own_checks_4    own_checks_5
=====================================  ==============  ==============
whole design setup at SS               -63.6 ps        -57.8 ps
whole design hold at FF                -3.9 ps         -5.2 ps
lane 3 to east station, hold at FF     -3.9 ps         passes
lane 3 to the first top station, SS    passes          -23.9 ps
inside the estimator, hold at FF       -1.3 ps         -5.2 ps
fft_align_o at the pin                 -500.5 ps       timed as a port
=====================================  ==============  ==============

The bus plan's flat table (Flat timing by segment) is generated from this
run. The port rows read the same with and without common-path credit
below ``clk_i``. Why the credit changes nothing on them was not worked
out in this pass; it is listed as a weakness of the flat check.
