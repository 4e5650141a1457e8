make_signoff_4: release 1.0
===========================

``make -k -j3 signoff handoff SIGNOFF_ARGS=--record`` on a clean checkout
of commit 72edc0e (a worktree, ``build`` linked to an empty folder under
/var/cache), on the machine of make_signoff_3 (15 cores, 47 GB), from
16:09:15 to 19:53:40 UTC, 13,465 s, exit status 2 (the estimator's and the
top's sign-off runs and the own checks fail). The thread counts were the
pinned ones (lane 4, estimator 10, top 8). Against make_signoff_3, commit
72edc0e lets the estimator take up to 2 router violations into its final
stage; no other stage input changed.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - lane: placement 16:11, tree 16:13, global route 16:33, detailed
       route 17:03, final 17:05, then views and hand-off (4 threads)
     - 16:09
     - about 17:10
   * - lane sign-off, recorded (``-j 3``), lane_full_15
     - about 17:10
     - 17:33
   * - estimator: placement 16:18, tree 16:24, global route 17:04,
       detailed route 18:17, repair stage 18:18 (no violation), final
       18:20, views 18:22 (10 threads)
     - 16:09
     - 18:22
   * - estimator sign-off, recorded (``-j 4``), estimator_full_8
     - 18:22
     - 18:52
   * - top: placement 18:26, tree 18:28, global route 18:34, detailed
       route 19:07, final 19:12 (8 threads)
     - 18:22
     - about 19:14
   * - top sign-off, recorded (``-j 8``), top_full_7
     - about 19:14
     - 19:48
   * - own checks (targets, scan shift, four-state, gate-level latency,
       flat timing), own_checks_7
     - 19:48
     - 19:53

The ``--release`` runs were started by hand on the same build folder, each
as soon as its level's recorded run had ended, with the commands of ``make
release-signoff`` but their own core counts: lane_release_3 (``-j 3``,
17:34 to 18:01), estimator_release_1 (``-j 4``, 18:52 to 19:21) and
top_release_1 (``-j 8``, 19:48 to 20:27).

Figures:

* Lane: the final stage repeated lane-final-9 exactly (26,172 cells,
  55.1%). lane_full_15: SIGNOFF PASS, 27 passed, setup +30.1 ps, hold
  +4.7 ps, slew 290.7 ps worst, port skew 16.5 ps, clock slew 22.0 ps, IR
  0.88% VSS and 0.83% VDD, 43.5 mW. lane_release_3: SIGNOFF PASS, 28
  passed.
* Estimator: global route read make_signoff_3's figures (setup -195.7 ps,
  TNS -2,783.2 ps, hold -1.0 ps) with one cell more (44,798), so it did
  not repeat exactly even on the same machine (estimator-grt-16). The
  detailed route ended with 0 violations after 15 iterations
  (estimator-route-8), where make_signoff_3's ended with 2. The final
  stage read setup -254.7 ps and hold -0.0 ps. estimator_full_8: SIGNOFF
  FAIL, 24 passed. Open on slack: setup -254.7 ps at SS on 50 endpoints
  (-1,189 ps in all), ``u_average.g_store[1].u_sram.u_macro/rd_out[112]``
  to ``u_core.g_store[19].g_entry.entry_d[16]``, -49.9 ps at TT on 3, and
  hold -0.017 ps at FF on one memory write-data input. Open on
  electrical: 30 pins over the slew limit at SS (worst 560.2 ps at the
  scan input ``u_inverse.u_low_sram.wdata_i[111]/SI``), 10 at TT and 10 at
  FF. Routing failed only because the release carried the pending row
  ``eq_estimator:routing`` while nothing under it failed. drc, lvs, port
  skew (26.2 ps), clock slew (33.0 ps) and IR (0.44% VSS, 0.43% VDD)
  pass; 45.3 mW. estimator_release_1: SIGNOFF FAIL, 25 passed; failed
  routing, slack and electrical.
* Top: global route read -86.6 ps (the implement mode's scan and test
  inputs, as in make_signoff_2), the detailed route ended with 0
  violations, and the final stage read setup +0.3 ps and hold -0.9 ps
  (8,422 cells, 61.0%). top_full_7: SIGNOFF FAIL, 24 passed. Setup passes
  at +3.4 ps. Open on slack: hold -8.1 ps at FF on 9 endpoints,
  ``cr_status_i[7]`` into ``east_status[7]``. Open on clocks: port skew
  53.8 ps (160 of 316 port registers over, ``cr_data_o[38]`` at 735.3 ps
  against the mean 681.5 ps) and clock slew 62.1 ps at TT on 5 of 1,399
  pins. Open on electrical: 10 pins over the slew limit at SS (worst
  394.8 ps at ``_3835_/A2``). Levels: the estimator's release run fails.
  Macros failed only because the release carried the pending row
  ``eq_top:macros`` while the views compared equal. drc, lvs, routing, IR
  (1.92% VSS, 1.51% VDD) and goals (586.2 x 243.8 um, 2.404:1) pass; the
  whole die 223.6 mW. top_release_1: SIGNOFF FAIL, 25 passed; failed macros (the same
  pending row), slack, clocks, electrical and levels.
* own_checks_7: targets pass for the lane (55.1%) and the top (channels,
  SLVT 3.7%) and fail for the estimator (54.3% against the band 50 to
  54%); scan shift passes on every chain at every level; the four-state
  run passes; the gate-level latency is 10 cycles on all four subcarriers
  (1,405 inputs each); flat timing fails: inside the estimator -243.8 ps
  setup at SS, inside the top -0.9 ps hold at FF, and the input ports'
  hold at FF, west -10.5 ps on 129 paths and east -22.6 ps on 8, with and
  without common-path credit below ``clk_i``. Every bus segment passes
  at SS and FF (doc/flat_timing.rst is generated from this run).
* Hand-off: ``make handoff`` wrote every view of the top and both
  partitions. The clock latency from ``clk_i`` to the port registers
  (mean, SS/TT/FF) was 657.8/497.8/404.5 ps west and 731.5/558.4/456.2 ps
  east.

Pictures: ``runs/top_final.png`` and ``runs/estimator_final.png`` are
drawn from this run's GDS (``make picture-LEVEL BUILD=...``);
``runs/lane_final.png`` came out the same as before.
