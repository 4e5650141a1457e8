top-grt-3: the top on the 586.2 x 243.8 um die reaches global route
===================================================================

The second trial of the new outline, at 4 threads in a build folder of
its own, on the views of lane-final-7 and early views of estimator-cts-10
(4,056 sites) written from its tree stage. It differs from top-cts-4 in
two fixes: the port-budget shifts of the constraints are found inside a
proc, and each station's cells start global placement at the column of
the pins it serves. The placed top is drawn in
``runs/top_outline_trial.png``.

===============================  ====================  ====================
figure                           top-cts-4             top-grt-3
===============================  ====================  ====================
west station, mean position      (36, 180) um          (4, 43) um
accumulation stations            (48 to 69, 190) um    (460 to 550, 85 to 111) um
setup at placement               -26.3 ps              +1.7 ps
congestion estimate overflow     3                     0
branches from stations' mean     -169 to +23 ps (SS)   -5.0 to +16.2 ps (SS)
setup / hold at the tree stage   -452.1 / +8.4 ps      +2.3 / +7.7 ps
global route overflow            not run               0 (2.1% of capacity)
setup / hold at global route     not run               -63.0 / +2.9 ps
===============================  ====================  ====================

All ten setup misses at global route are scan inputs in functional mode:
``scan_in_i[9]`` to ``[11]`` into lane 3 (worst -63.0 ps) through the
channel repeaters, and ``scan_in_i[12]`` to ``[18]`` into the estimator.
Lane 3's scan inputs missed by -64.5 ps at global route before and met
after routing (top-grt-1, top-final-5).

The outline is judged at global route: no overflow and every functional
path but the scan inputs met. Not run: detailed routing and sign-off,
because the estimator's final views of this pass were not ready.
