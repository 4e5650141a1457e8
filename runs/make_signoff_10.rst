make_signoff_10: the top laid out again against flat timing
============================================================

The top laid out again on make_signoff_8's partitions, and every level
signed off again. Worktree ``/work/main`` with ``build`` linked to
``/var/cache/castlegate/i30_build``, which held make_signoff_9 (the
partitions of make_signoff_8). The partitions' stamps matched their
inputs, so ``make`` rebuilt neither partition. The lane's and the
estimator's sign-off runs were started by hand with the commands of
``make signoff`` and ``--record``. The top was built by ``make route-top``
and ``make final-top`` at 8 threads, its sign-off run was started by hand
the same way, and the own checks ran by ``make flat-timing``, ``make -k
-j2 own-checks`` and ``make gate-latency``, the tables by ``make handoff``,
``make latency-table``, ``make bus-layout`` and ``make flat-table``, and
the picture by ``make picture-top``. Every time below is UTC on
2026-12-26.

What changed against make_signoff_9, at the top only (the RTL did not
change):

* Partition boundaries (``constraints/eq_top.sdc``). A partition's timing
  view has one clock-to-output table for each output and one setup and
  one hold value for each input, all written from the slowest path inside
  the partition (OpenSTA's ``write_timing_model``; the lane's fast view
  gives ``result_east_o[32]`` 226.5 ps at 1.44 fF, where the lane's own
  session without derates reads its early arrival at 205.9 ps and its
  late one at 220.2 ps, both at 1.2 fF). A session
  on the views therefore read lane 3's accumulation bus 17 ps, the
  configuration bus into the estimator 14 ps and ``scan_in_i[10]`` into
  lane 3 21.7 ps better than flat timing did (one-corner on
  make_signoff_9's top: +11.5 against -5.9 ps, +10.2 against -3.9 ps,
  +10.9 against -10.8 ps). Implement mode, and the functional sessions of
  the routed ECO, now give the partitions' cells an early cell derate of
  0.86 in place of 0.95 and the partitions' clock pins 20 ps more hold
  and 25 ps more setup uncertainty; on make_signoff_9's top that read the
  accumulation path at -9.7 ps and ``cr_data_o[32]`` from lane 3 at +14.3
  ps, where flat timing read -5.9 and +15.2 ps. Sign-off's modes are
  unchanged.
* Long wires (``flow/top/route.tcl``, ``flow/top/setup.tcl``,
  ``flow/top/clock.tcl``). Every slew repair at the top buffers signal
  wires over 100 um. Lane 3's ``accum_east_o[8]`` net had 41.1 fF and
  3.35 kOhm in make_signoff_9's extraction and 384 ps of slew at SS, where
  global route had read 273 ps; on make_signoff_9's global route the same
  repair put 191 buffers into 180 nets, among them that net and the scan
  enable's branch to ``_5051__split_7``. In this build the tree stage's
  repair put 87 buffers into 84 nets and global route's 97 more.
* Clock balance (``flow/top/clock.tcl``). The tree stage measures each
  branch's balance buffer on that branch and gives buffers back where a
  branch came out late. It had used the root chain's step, 18.1 ps, which
  is the chain's effect on the registers' mean, diluted by the port
  registers that do not hang on the chain, while a branch's BUFx4 adds 23
  to 25 ps at SS: on make_signoff_9's placement the east branch ended
  23.0 ps after the stations' mean and the estimator 21.4 ps after. In
  this build the tree stage put every branch within -5.8 to +13.1 ps of
  the stations' mean at SS (east +1.5 ps, west -3.4 ps).
* Port skew (``flow/top/eco.tcl``, ``flow/top/eco_corner.tcl``). The
  registers' arrivals do not grow evenly from the tree stage's estimate
  to extraction: between make_signoff_9's tree stage and its extraction
  (one corner at SS) the stations' registers grew 46.4 ps, the west port
  registers 11.6 ps and the east ones 53.4 ps. The routed ECO now first
  centres each side's port registers on the registers' mean, timed as
  sign-off times the top, by the flavour of that side's BUFx4 balance
  buffers, as far as the setup and hold of the paths into and out of that
  side allow. The ECO's setup rounds keep 6 ps in place of 3, and the ECO
  reads the constraints again on the extracted parasitics (below).

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - lane sign-off, recorded (``-j 3``), lane_full_20
     - 08:58
     - 09:27
   * - estimator sign-off, recorded (``-j 4``), estimator_full_15
     - 08:58
     - 09:30
   * - top, first attempt: synthesis, floorplan, placement, tree (8
       threads); stopped as global route began, to change the tree
       stage's balance
     - 08:57
     - 09:05
   * - second attempt: floorplan and placement again (the SDC had
       changed), tree, global route (top-grt-23); stopped
     - 09:06
     - 09:25
   * - third attempt: tree, global route (top-grt-24), detailed route (0
       violations), final (top-final-22)
     - 09:26
     - 10:31
   * - a top sign-off run on top-final-22, stopped after 4 minutes (below)
     - 10:37
     - 10:41
   * - final stage again (top-final-23), the layout signed off
     - 10:43
     - 10:54
   * - top sign-off, recorded (``-j 8``), stopped after 31 minutes when
       electrical had failed only on its stale pending row
     - 10:58
     - 11:30
   * - flat timing by hand on top-final-23
     - 10:58
     - 11:02
   * - own checks (own_checks_13: ``make -k -j2 own-checks``, which runs
       flat timing again, and ``make gate-latency``), hand-off and tables
     - 11:08
     - 11:27
   * - top sign-off again, recorded (``-j 8``), top_full_15, with the
       ``eq_top:electrical`` row removed from ``signoff/pending``
     - 11:31
     - 12:15

How the figures below were read. Sign-off figures come from the named
sign-off runs. Figures marked "one-corner" come from STA sessions of the
project's own, in ``/var/cache/castlegate/scratch/i34`` and not committed:
one corner loaded, functional mode's constraints, the partitions' Liberty
views and the flow's own extraction (``6_final.spef``) or global route's
estimate; the port skew among them counts as sign-off's clocks check
does (the registers on the paths from and to the core clock's data ports,
against the mean of every register of the top), and read sign-off's
44.7 ps on make_signoff_9's top.

Attempts
--------

1. Stopped as global route began, to change the tree stage's balance. Its
   constraints then put the boundary margins on the clock pins of every
   top register that a partition output reaches; that also put them on
   the paths from the east port registers into the first accumulation
   station, whose hold (+1.4 ps in top_full_14) then left the ECO no room
   to move the east registers, so the margins moved to the partitions'
   own cells and clock pins before the second attempt.
2. The tree stage aimed the west branch 34 ps after the stations' mean
   and the east branch 7 ps before it, for the uneven growth above (tree
   stage: west +40.0, east -3.6 ps). Global route read the west inputs
   48.2 ps short of hold (implement mode), beyond what hold repair could
   mend (RSZ-0064), since its estimate of the long branches' wires puts
   the west registers far later than extraction does. Stopped at global
   route.
3. No aim off the mean. Global route still read the west inputs 50.5 ps
   short of hold (implement mode; ``fft_bins_i[127]`` with the west
   registers 116 ps after the reference register at FF), and its hold
   repair put up to six buffers on each west input. The routed ECO
   centred the port registers (three RVT and three SLVT swaps, port skew
   25.2 ps one-corner) and swapped 10 cells faster for setup. The final
   stage's hold repair (``flow/lib/finish.tcl``) then slowed 116 input
   buffers of the west inputs: its session had read the constraints
   before any parasitics, so the port budgets counted from the register
   nearest the mean on wires without load (``commit_count[10]``), not on
   the extracted wires.
   Sign-off style timing read the west inputs at -4.5 ps of setup
   (one-corner) and flat timing at -6.5 ps (not recorded as an own-checks
   run), so the sign-off run started on it was stopped.
4. The final stage again, with the ECO reading the constraints again on
   its extracted parasitics and keeping 6 ps of setup (top-final-23). The
   reference register became ``gen_cfg_station[2].u_cfg_station.valid_o``
   (-0.2 ps from the mean at SS), the ECO swapped the same six balance
   buffers and 16 cells faster for setup, and the hold repair after it
   found nothing to swap. This is the layout that was signed off.

Figures
-------

* Lane (lane_full_20): SIGNOFF PASS, 27 passed, the figures of
  lane_full_19 (setup +3.0 ps at SS, hold +9.8 ps at FF, port skew 21.6 ps,
  clock pin slew 58.8 ps, IR 0.88%, 43.9 mW).
* Estimator (estimator_full_15): SIGNOFF OPEN, 24 passed, open routing,
  lvs and slack, the figures of estimator_full_14 (setup +1.8 ps at SS,
  hold -7.5 ps at FF on 8 endpoints, -6.1 ps at SS on ``cfg_wdata_i[6]``,
  2 router violations with one short at ``u_average.g_store[3]``).
* Top (top_full_15): SIGNOFF OPEN, 27 passed, open constrained and levels.
  Setup +7.0 ps at SS, +104.4 at TT, +154.0 at FF; hold +28.5 ps at SS,
  +20.9 at TT, +10.7 at FF, in both modes. No pin over the slew limit
  (worst 256.8 ps at SS, ``_4300_/A``). Functional port skew 25.2 ps at SS
  (``cr_data_o[137]``), 24.1 ps at TT and 22.5 ps at FF; clock pin slew
  31.7 ps at TT, IR 1.88%, 225.4 mW, 8,847 cells. drc, lvs, electrical,
  clocks, crossings, routing, gatesim (20 of 20), bench, coverage, mutants
  and goals pass. The crossing rule on the scan enable fails as in
  top_full_12 to top_full_14 (88 and 1,381 pins), and levels is open on the
  estimator. The run before it on the same build, stopped after 31
  minutes, had failed electrical only on the ``eq_top:electrical`` row,
  under which nothing failed.
* Own checks (own_checks_13): targets pass at every level (top 8,847 cells,
  SLVT 3.7%), scan shift passes through every chain at every level, the
  four-state run passes, and the gate-level latency is 10 cycles on all
  four subcarriers (1,405 inputs each). The scan enable check passes on the
  lane and the top (1,469 pins, setup +3,549.1 ps against ``core_clk`` and
  +4,587.9 ps against ``ring_clk``, hold +41.6 and +53.1 ps) and fails on
  the estimator (-1.1 ps, as before). Flat timing passes at SS (whole
  design +1.5 ps, ``scan_in_i[9]`` into lane 3; west inputs +5.0 ps) and at
  FF on every bus segment and port path (closest the configuration bus into
  the estimator, +16.7 ps), and fails hold at FF inside the estimator only
  (-7.5 ps).
* Clock latency at the port registers (hand-off): west and east means at
  SS 590.5 and 615.8 ps, 25.3 ps apart (73.3 ps in make_signoff_9).

Nothing that the earlier layouts needed was taken out of the flow: the
routed ECO's setup rounds still ran (16 swaps), the final stage's hold
repair ran and found nothing, and the implement mode's 45 ps of port setup
reserve stays.

Report lines:

.. code-block:: text

   SIGNOFF PASS eq_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN eq_estimator (not signed off): 24 passed; open: routing, lvs, slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   fail pending/*: nothing fails under the pending row eq_top:electrical: remove the row
   SIGNOFF OPEN eq_top (not signed off): 27 passed; open: constrained, levels; not applicable: frozen, antenna, rebuilt, faults, record
   fail crossings/shift: core_clk to ring_clk: no bound on the paths to _5049_/SE, _5061_/SE and 86 more; ring_clk to core_clk: no bound on the paths to _5047_/SE, _5047__split_1/SE and 1379 more
   port_skew/func/SS/core_clk 0.025249 ns (at most 0.05), cr_data_o[137]$_DFFE_PP_/CLK at 0.6202, mean 0.5949; 0 of 316 port registers over
   PASS  flat timing, slow corner (169 s)
   FAIL  flat timing, fast corner (exit 1, 123 s, log build/checks/flat/fast.log)
           flat timing: FAIL inside, u_estimator: worst hold slack -7.5 ps over 14855 paths

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - make_signoff_7 (top_full_10, own_checks_10)
     - make_signoff_9 (top_full_14, own_checks_12)
     - make_signoff_10 (top_full_15, own_checks_13)
   * - top setup at SS / hold at FF
     - +11.9 / +4.9 ps
     - +6.2 / +1.4 ps
     - +7.0 / +10.7 ps
   * - flat timing, whole design, worst setup at SS
     - -0.2 ps (west inputs)
     - -10.8 ps (``scan_in_i[10]`` into lane 3)
     - +1.5 ps (``scan_in_i[9]`` into lane 3)
   * - flat timing, west inputs, setup at SS
     - -0.2 ps
     - +5.8 ps
     - +5.0 ps
   * - flat timing, lane 3's accumulation bus into the top, hold at FF
     - +10.4 ps
     - -5.9 ps
     - +39.1 ps
   * - flat timing, configuration bus into the estimator, hold at FF
     - +26.1 ps
     - -3.9 ps
     - +16.7 ps
   * - flat timing, lane 3's result bus into the east station, hold at FF
     - -4.9 ps
     - +15.2 ps
     - +28.1 ps
   * - top pins over 320 ps of slew at SS
     - 3, worst 382.8 ps
     - 10, worst 384.1 ps
     - none, worst 256.8 ps
   * - top port skew, functional
     - 36.2 ps
     - 44.7 ps
     - 25.2 ps
