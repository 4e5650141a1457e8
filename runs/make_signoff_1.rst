make_signoff_1: make signoff from an empty build folder, timed
===============================================================

``/usr/bin/time -v make -k -j4 signoff SIGNOFF_ARGS=--record`` on a clean
checkout of commit 10abee4, with ``build`` linked to an empty folder, on
this machine (15 cores, 47 GB): 4 h 30 min wall clock, 562% of a core on
average, 21.4 GB peak resident; exit status 2, since no level signs off.
Each level's sign-off run started as soon as its level was built.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - lane, synthesis to GDS and views (4 threads)
     - 07:19
     - 08:07
   * - lane sign-off (``-j 3``)
     - 08:07
     - 08:33
   * - estimator, synthesis to views (8 threads; global route with repair
       1 h 7 min, detailed route 1 h 38 min)
     - 07:19
     - 10:33
   * - estimator sign-off (``-j 4``)
     - 10:33
     - 10:58
   * - top, floorplan to GDS (8 threads; detailed route 28 min)
     - 10:33
     - 11:15
   * - top sign-off (``-j 8``)
     - 11:15
     - about 11:45
   * - own checks (targets, scan shift, four-state, flat timing)
     - about 11:45
     - 11:49

Results: lane_full_6 (FAIL, clocks: one pin), estimator_full_3 (FAIL),
top_full_4 (FAIL), own_checks_3. The top's synthesis ran at the start,
beside the partitions. While it ran, other work on the machine used up to
7 cores; the times are for this shared load.
