make_signoff_6: the estimator's slot counter lead and the lane and top on the changed checks
============================================================================================

Not a build from an empty folder: make_signoff_5's build folder was copied
(``rel3_build``) and ``make`` was run on it in a worktree of the commits
below, on the machine of make_signoff_5 (15 cores, 47 GB), at the pinned
thread counts (lane 4, estimator 10, top 8), so that each stage ran again
only where the content of its inputs had changed. It started at 03:22 UTC
on 2026-12-25 on commit 0df6696 with ``make -k -j3 signoff handoff
SIGNOFF_ARGS=--record``; the later steps were started by hand, one target
at a time, as listed below.

What changed against make_signoff_5, and what ran again:

* commit cf6fbdb: the lane's and the top's protocol checks arm after a
  reset held two cycles. Assertion code only, but Yosys gave the lane 88
  more cells (19,309) and the top a different netlist, so the lane and the
  top were built again from their floorplans;
* commit 0df6696: the estimator's slot counter moves onto an earlier net
  of its own clock branch, so the estimator ran again from its tree stage
  on make_signoff_5's placement;
* commits cb045e4 and 444188c: the lane's global route stopped on
  GRT-0183 inside its second slew repair; the second commit recovers from
  it, and the lane's global route ran again;
* the top's trial changes of 0df6696, f731f89 and 8cea31e (top-grt-15 and
  top-grt-16, which failed at global route) were reverted by d5e140a, and
  the top ran again from its floorplan on make_signoff_5's top flow.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - lane: synthesis 03:22, floorplan to tree stage 03:26, global
       route stopped on GRT-0183 (03:57 and 04:30), again with commit
       444188c 04:33 to 04:56, detailed route 05:23, final 05:25, views
       05:26 (4 threads)
     - 03:22
     - 05:26
   * - lane sign-off, recorded (``-j 3``), lane_full_17: PASS
     - 05:46
     - 06:16
   * - estimator: tree stage 03:28, global route 03:57, detailed route
       05:32 (6 violations, allowed), final 05:35, views 05:37 (10
       threads)
     - 03:22
     - 05:37
   * - estimator sign-off, recorded (``-j 4``), estimator_full_10: OPEN
       (routing, lvs, slack)
     - 05:37
     - 06:05
   * - top trials top-grt-15 (commit 8cea31e) and top-grt-16 (the same
       without the tree-net split), both stopped at global route
     - 06:09
     - 06:43
   * - top on commit d5e140a: floorplan 06:43, tree 06:46, global route
       06:54, detailed route 07:34, final 07:35 (8 threads)
     - 06:43
     - 07:37
   * - top sign-off, recorded (``-j 8``), top_full_9; own checks
       (own_checks_9) and ``make handoff`` side by side
     - 07:38
     - 08:07

The first ``make`` was stopped at 05:46, while the estimator's sign-off
ran (the sign-off itself went on), after a second ``make`` in the same
folder had raced it on the lane's stamp ``gp``: both wrote
``gp.new`` at once, one ``mv`` failed and make deleted the stamp. The
lane's global placement then ran again in a second and wrote the same
database (its ``place`` stamp did not change), and the ``gp`` stamp was
written again by hand with the content that make computes. No stage
after it ran again.

Results, each in its own record:

.. list-table::
   :header-rows: 1

   * - level
     - run
     - verdict
     - main figures
   * - lane
     - lane_full_17
     - PASS, 27 passed
     - setup +3.0 ps at SS, hold +9.8 ps at FF, clock pin slew 58.8 ps
   * - estimator
     - estimator_full_10
     - OPEN: routing, lvs, slack
     - setup -17.8 ps at SS on 10 (was -37.6 on 130), hold -7.9 ps at
       FF, 6 router violations at one memory corner
   * - top
     - top_full_9
     - FAIL on the stale gatesim row only; OPEN: slack, electrical,
       levels
     - setup +16.7 ps at SS, hold -11.6 ps at FF on 2, 3 clock pins
       over the slew limit, port skew 33.1 ps; gate-level runs 16 of 16
   * - own checks
     - own_checks_9
     - targets, scan shift, four-state and gate latency pass; flat
       timing fails
     - two bus segments short of hold at FF (-4.3 and -0.5 ps)

The gate-level runs of the top, which failed at random-state seed 2 in
top_full_8, pass 16 of 16 with the lane's checks arming after a reset held
two cycles, and the pending row is gone. No ``--release`` run was made.
