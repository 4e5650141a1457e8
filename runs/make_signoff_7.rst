make_signoff_7: threshold swaps on the routed estimator, and the top placed again on its views
===============================================================================================

Not a build from an empty folder: make_signoff_6's build folder was copied
(``s7_build``) and ``make`` was run on it in a worktree whose content is
the commit that lands these flow changes, on the machine of make_signoff_6
(15 cores, 47 GB), at the pinned thread counts (estimator 10, top 8), so
that each stage ran again only where the content of its inputs had
changed. The lane did not run again; its databases and lane_full_17 are
make_signoff_6's.

What changed against make_signoff_6, and what ran again:

* the estimator's final stage has a routed ECO of its own
  (``flow/estimator/eco.tcl``, ``flow/lib/eco_round.tcl``): before fill it
  extracts the routed database in a session of its own and swaps cells one
  threshold flavour faster on the failing setup paths. Only the
  estimator's final stage and views ran again; its placement, tree and
  route are make_signoff_6's (and so make_signoff_5's placement);
* the top's stages after the floorplan now hold the partitions' views in
  their stamps. The first ``make route-top`` found the top's floorplan
  unchanged (the estimator's LEF is the same) and ran no later stage,
  although the estimator's timing views had changed; with the views in
  every timing stage's stamp, the top was placed, clocked and routed again
  on them, from its global placement;
* the route repair stage's script was changed for the trials of
  ``runs/routed-eco-1.rst`` and changed back, so that stage ran again at
  every level that make reached and wrote the same databases (the lane's
  was compared byte for byte in a scratch folder first).

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - estimator: final stage with the routed ECO, views (10 threads)
     - 10:37
     - 10:42
   * - estimator sign-off, recorded (``-j 4``), estimator_full_11: OPEN
       (routing, lvs, slack)
     - 10:43
     - 11:19
   * - top: ``make route-top``, floorplan only (the gap above)
     - 10:43
     - 10:46
   * - top: global placement 10:51, tree 10:54, global route 10:58,
       detailed route to 11:41 (8 threads)
     - 10:51
     - 11:41
   * - estimator: final stage again after a comment change in
       ``flow/lib/eco_round.tcl``, with the same swaps and a byte-equal
       ``6_final.odb``; views; top final stage (8 threads)
     - 11:46
     - 11:57
   * - own checks (own_checks_10), ``make handoff``, the latency table
       and the bus layout tables, side by side
     - 12:01
     - 12:18
   * - estimator sign-off again on the rewritten GDS, recorded
       (estimator_full_12)
     - 12:01
     - 12:35
   * - top sign-off, recorded (``-j 8``), top_full_10: FAIL only on its
       pending row ``eq_top:slack``, which had nothing left to hold
     - 12:35
     - 13:09
   * - top sign-off again without that row, recorded (``-j 8``),
       top_full_11
     - 13:09
     - 13:45

Results, each in its own record:

.. list-table::
   :header-rows: 1

   * - level
     - run
     - verdict
     - main figures
   * - lane
     - lane_full_17 (make_signoff_6, not run again)
     - PASS, 27 passed
     - setup +3.0 ps at SS, hold +9.8 ps at FF, clock pin slew 58.8 ps
   * - estimator
     - estimator_full_11, estimator_full_12
       (``runs/estimator_full_11.rst``)
     - OPEN: routing, lvs, slack (hold)
     - setup +3.3 ps at SS (was -17.8), hold -7.9 ps at FF on 8 and -5.6
       ps at SS on 1, the same 6 router violations at one memory corner
   * - top
     - top_full_10, top_full_11 (``runs/top_full_10.rst``)
     - top_full_10 FAIL on the stale row only; top_full_11 OPEN:
       electrical, levels (27 passed)
     - setup +11.9 ps at SS, hold +4.9 ps at FF, 3 clock pins over the
       slew limit, port skew 36.2 ps; gate-level runs 16 of 16
   * - own checks
     - own_checks_10
     - targets, scan shift, four-state and gate latency pass; flat
       timing fails
     - lane 3's result bus into the east station -4.9 ps hold at FF, the
       west inputs -0.2 ps setup at SS, inside the estimator -7.9 ps

The trials of routed repairs on make_signoff_6's databases that led to the
estimator's change, and that did not converge for hold and for the router's
last violations, are in ``runs/routed-eco-1.rst``. No ``--release`` run
was made.
