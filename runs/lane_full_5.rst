lane_full_5: the lane rebuilt from an empty build folder
========================================================

The build folder was empty at the start of this pass, so every level was
built again from synthesis. The lane ran ``make views-lane`` on commit
9910ee6's flow at its pinned 4 threads (lane-final-3): synthesis to GDS
and views took 20 minutes on a machine that also ran the estimator's
route. Its figures equal lane-final-2's: 23,579 cells, utilisation 55.2%,
setup +11.4 ps and hold +4.1 ps in the flow's final report.

``signoff run signoff/eq_lane.toml --out build/signoff/eq_lane -j 3
--record`` then ended:

::

    PASS  routing      5 of 5 items passed, 784 s
    PASS  ir           2 of 2 items passed, 1043 s
    PASS  coverage     4 of 4 items passed, 1273 s
    SIGNOFF PASS eq_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The recorded figures (``runs/signoff.csv``) came out equal to
lane_full_4's, so the file did not change: setup +11.4 ps (SS), hold
+1.2 ps (FF), IR drop 0.74%, power 43.3 mW, clock skew 38.3 ps, port
skew 17.3 ps, 0 DRC violations.

``make scan-shift-lane`` on the same netlist: 2,657 flops on 3 passing
chains of 3 (``SCAN SHIFT PASS lane``, 36 s).
