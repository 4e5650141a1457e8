make_signoff_8: the reset mends and the timed scan enable, built from an empty folder
======================================================================================

A build of every level from an empty build folder on a new machine of the
same kind (15 cores, 47 GB), at the pinned thread counts (lane 4,
estimator 10, top 8), in a worktree with ``build`` linked to
``/var/cache/castlegate/b8_build``. The lane and the estimator were built
by ``make -j4 views-lane views-estimator`` on commit b1f59a7, whose
partition inputs equal those of the landing commit (the later commits
change the top's RTL and constraints, the testbench, scripts and
documents). The worktree was then moved on to the landing content, and
the top was built by ``make final-top``. The sign-off runs were started by
hand with the commands of ``make signoff`` and ``--record``, and the own
checks by ``make -k own-checks``.

What changed against make_signoff_7:

* the top's RTL (commit 714a5f9): the ring node withdraws an access whose
  frame ends before the status word, the ring crossing's acknowledge
  synchroniser resets to 0, the east and west status registers take the
  core reset, and the east data register loads only with a valid taken
  out of reset;
* the constraints of all three levels: shift mode no longer holds
  ``scan_en_i`` by case analysis (the top holds only ``test_mode_i`` at 1),
  so the scan enable is timed with half the 10 ns period. At the top it
  also gets an input delay against ``ring_clk``, and each clock's delay is
  timed only into its own clock's registers;
* the testbench: runs ``reset_frames`` and ``ring_release``, and the relay
  and held-data rules in every cycle of every run.

Every stage ran, since the build folder was empty. The lane's and the
estimator's flow inputs are make_signoff_7's apart from the constraint
text of shift mode, which the flow does not read (it runs in implement
mode).

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - lane: synthesis 21:42, placement 21:45, tree 21:46, global route
       22:22, detailed route 22:58, final 23:00, views 23:02 (4 threads)
     - 21:42
     - 23:02
   * - estimator: synthesis 21:42, placement 21:53, tree 22:00, global
       route 22:47, detailed route 00:31, repair stage 00:32, final 00:37,
       views 00:40 (10 threads)
     - 21:42
     - 00:40
   * - lane sign-off, recorded (``-j 3``), lane_full_18; a first start at
       23:02 was stopped at 23:25, when the testbench changed
     - 23:25
     - 00:09
   * - estimator sign-off, recorded (``-j 4``), estimator_full_13
     - 00:40
     - 01:24
   * - top: synthesis 00:40, floorplan 00:44, placement 00:47, tree 00:49,
       global route 00:55, detailed route 01:36, final 01:47 (8 threads)
     - 00:40
     - 01:47
   * - top sign-off, recorded (``-j 8``), top_full_12; a first start at
       01:48 was stopped at 02:19 when its crossings check failed on a
       shift-mode entry that the configuration lacked (below)
     - 02:19
     - 03:12
   * - own checks (own_checks_11): targets, flat timing, scan shift,
       four-state, gate-level latency and the scan enable check of the
       lane and the estimator (``make -k -j2``); the top's scan enable
       check by hand once the top's sign-off had extracted it
     - 01:48
     - 02:01
   * - ``make flat-table``, ``make bus-layout``, ``make handoff`` and
       ``make latency-table`` on this build
     - 02:20
     - 02:28

Figures:

* Lane (lane-final-12): the figures and cell count of lane-final-11, so
  the lane built on this machine from an empty folder equals make_signoff_6's.
  lane_full_18: SIGNOFF PASS, 27 passed, setup +3.0 ps at SS, hold +9.8 ps
  at FF, port skew 21.6 ps, clock pin slew 58.8 ps, IR 0.88%, 43.9 mW.
  Shift mode now times the scan enable: setup +4,115.9 ps at SS and hold
  +29.2 ps at FF on its 2,663 pins.
* Estimator: placement, tree and global route gave the figures and cell
  count of make_signoff_7's (42,785 cells, 53.2%). The detailed route
  (estimator-route-11) began at 13,299 violations and ended its 20
  iterations at 2, both at the south-west corner of
  ``u_average.g_store[3]``, where make_signoff_5 to make_signoff_7 had
  left 6. The final stage's ECO (estimator-final-9) swapped 31 cells one
  flavour faster for setup and left -8.8 ps on ``accum_valid_i`` into the
  receiver's gate copy in the flow's timing. estimator_full_13: SIGNOFF
  OPEN, 24 passed, open routing, lvs and slack. Setup +1.8 ps at SS, +90.9
  at TT, +142.3 at FF. Hold -7.5 ps at FF on the 8 endpoints of
  estimator_full_12 and -6.1 ps at SS on ``cfg_wdata_i[6]``. In shift mode
  a ninth endpoint misses hold at FF, the scan enable into
  ``u_average.g_r_entry[0].average[4]`` by 1.1 ps. Functional port skew
  29.5 ps, clock pin slew 35.1 ps, IR 0.43%, 45.4 mW. The figure
  ``port_skew_ns`` reads 73.2 ps, from shift mode, where the free scan
  enable makes every scan flop a port register (bar 500 ps).
* Top: global route (top-grt-19) read setup -47.3 ps and hold +1.7 ps
  (make_signoff_7: -127.7 and +6.0). The final stage (top-final-18) read
  setup -35.3 ps and hold -7.9 ps in the flow's timing, with 8,239 cells.
  top_full_12: SIGNOFF OPEN, 25 passed, open slack, electrical,
  constrained and levels. Setup -58.8 ps at SS on 133 endpoints (128
  bits of ``fft_bins_i`` and ``fft_valid_i`` into the west station, lane
  3's accumulation valid into the first station by 35.3 ps, the
  estimator's ``accum_ready_o`` by 6.3 ps, ``frame_sync_i`` by 1.1 ps),
  +63.4 ps at TT, +125.5 ps at FF; hold +8.2 ps at FF. Slew over 320 ps on
  14 pins at SS, worst ``wire1234_leaf_3/A`` at 716.6 ps. Functional port
  skew 29.0 ps, clock pin slew 46.5 ps, IR 1.79%, 225.6 mW; crossings (with
  the shift-mode entry), clocks, drc, lvs, gatesim (20 of 20), coverage,
  mutants and goals pass. levels is open on the estimator.
* Own checks (own_checks_11): targets pass at every level (lane 55.9%,
  estimator 53.2%; SLVT 19.3%, 13.0% and 3.4%), scan shift passes through
  every chain at every level, the four-state run passes, and the
  gate-level latency is 10 cycles on all four subcarriers (1,405 inputs
  each). Flat timing fails setup at SS on the west inputs (-62.8 ps over
  129 paths, with and without credit below ``clk_i``) and on lane 3's
  accumulation bus into the top's first station (-20.2 ps over 307 paths),
  and hold at FF inside the estimator (-7.5 ps). The scan enable check
  passes on the lane and the top and fails on the estimator (-1.1 ps, the
  pin above); at the top all 1,469 pins past the scan enable's tree are
  timed against their own clock, setup +3,365.2 ps against ``core_clk``
  and +4,606.7 ps against ``ring_clk``, hold +28.9 and +31.7 ps. Its fault
  (the lane's constraints with the scan enable held at 0 in shift mode)
  fails it with 2,663 pins untimed.

What the new constraints showed:

* With the scan enable free in shift mode, sign-off's crossing search
  covers shift mode too, where test mode bypasses both reset
  synchronisers. The first top run failed crossings on 23 unlisted
  crossings from ``rst_ni`` and ``ring_rst_ni``; the top's configuration
  now has a shift-mode entry for them.
* Sign-off's crossing rule asks for a bound of at most 1 ns on every path
  between the two clocks, and reads the false paths between one clock's
  input delay on ``scan_en_i`` and the other clock's registers as no
  bound. top_full_12 lists 88 pins from ``core_clk`` to ``ring_clk`` and
  1,381 back (87 and 1,336 in an early run on the top's placement). This stands as a ``tool:``
  row, with the scan enable check in its place.

What the top's failures come from, read from the reports and the
database:

* Slew: the clock stage splits every clock net with register pins wider
  than 40 um (``split_long_leaves``). Here the tree builder had put chains
  of wire repeaters (``wire1234``, ``wire1235``, ``max_length1237``,
  BUFx16f) on two long nets of the register tree, and the split moved
  those repeaters and their copies to their sinks, up to x = 521 um, while
  they stayed on their input nets. ``clknet_3_5_0_clk_i_regs_leaf_3`` then
  runs from its driver at x = 251 um to x = 521 um and
  ``clknet_3_7_0_clk_i_regs`` from x = 81 to 500 um, and the copies'
  inputs see up to 731.2 ps of slew.
* Setup: the worst west input, ``fft_bins_i[15]``, passes eight hold
  buffers (230 ps) before ``u_west_station.bins_q[15]``, which the flow put
  in for hold at FF, and misses by 58.8 ps at SS.

Neither was repaired on this build, and no trial of a change to the clock
stage was run. What went unchecked: no ``--release`` run was made; of the
own checks' faults only the scan enable check's was run (by hand, with the
commands of ``make own-check-faults``), the others not on this build.

Report lines:

.. code-block:: text

   SIGNOFF PASS eq_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN eq_estimator (not signed off): 24 passed; open: routing, lvs, slack
   SIGNOFF OPEN eq_top (not signed off): 25 passed; open: slack, electrical, constrained, levels
   fail setup/func/SS: -0.058779 ns (at least 0), fft_bins_i[15] to u_west_station.bins_q[15]$_DFF_P_/D; 133 of 4677 endpoints miss
   fail slew/func/SS: 14 pins over; worst wire1234_leaf_3/A 0.7166 ns (at most 0.32), wire1234_leaf_2/A 0.6775 ns (at most 0.32)
   fail crossings/shift: core_clk to ring_clk: no bound on the paths to _5049_/SE, _5061_/SE and 86 more; ring_clk to core_clk: no bound on the paths to _5047_/SE, _5047__split_1/SE and 1379 more
   scan enable, fast corner, min paths: 1469 endpoints, 1469 timed
   scan enable: worst min slack against core_clk 28.9 ps at u_ring_crossing.armed_q$_SDFFE_PN0N_/SE
   scan enable: worst min slack against ring_clk 31.7 ps at ring_valid_o$_SDFF_PN0_/SE

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - make_signoff_7
     - make_signoff_8
   * - lane sign-off
     - PASS (lane_full_17)
     - PASS (lane_full_18), same figures
   * - estimator setup / hold
     - +3.3 / -7.9 ps
     - +1.8 / -7.5 ps
   * - estimator router violations
     - 6
     - 2
   * - top setup at SS / hold at FF
     - +11.9 / +4.9 ps
     - -58.8 / +8.2 ps
   * - top slew pins over 320 ps (worst)
     - 3 (382.8 ps)
     - 14 (716.6 ps)
   * - top functional port skew
     - 36.2 ps
     - 29.0 ps
   * - scan enable timed in shift mode
     - no
     - yes, every level
