make_signoff_9: the top laid out again on make_signoff_8's partitions
=====================================================================

The top laid out again after make_signoff_8, with the partitions of that
build, and every level signed off again. Worktree ``/work/i30`` with
``build`` linked to ``/var/cache/castlegate/i30_build``, into which
make_signoff_8's ``lane``, ``estimator``, ``top``, ``handoff`` and
``checks`` folders were copied. The partitions' stamps matched their
inputs, so ``make`` rebuilt neither partition and their databases, views
and GDS are make_signoff_8's. The lane's and the estimator's sign-off runs
were started by hand with the commands of ``make signoff`` and
``--record`` on commit 3682aa9, whose partition inputs are those of the
landing commit. The top was built by ``make build/top/6_final.gds`` at 8
threads, and its final stage ran again once the routed ECO was added. The
own checks ran by ``make -k -j2 own-checks``, the tables by ``make
handoff``, ``make bus-layout``, ``make latency-table`` and ``make
flat-table``, and the picture by ``make picture-top``.

What changed against make_signoff_8, at the top only (the RTL changed in a
comment of the ring node, and synthesis gave the same netlist, byte for
byte):

* the clock stage repeats every clock net again at most 100 um apart
  (``repair_clock_nets``) after the long-leaf and gate-leaf splits, which
  had left moved copies of the tree builder's wire repeaters on input nets
  up to 420 um long (``flow/top/clock.tcl``);
* implement mode keeps 45 ps of setup on every core-clock port path in
  reserve, so that hold repair leaves it unspent (``constraints/eq_top.sdc``;
  func and shift mode, which sign-off reads, are unchanged);
* a routed ECO stage (``flow/top/eco.tcl`` and ``flow/top/eco_corner.tcl``)
  swaps threshold flavours on the routed database, timing each round as
  sign-off does, one corner a session in functional mode.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - lane sign-off, recorded (``-j 3``), lane_full_19
     - 04:04
     - 04:38
   * - estimator sign-off, recorded (``-j 4``), estimator_full_14
     - 04:04
     - 04:41
   * - top, first attempt: synthesis 04:11, floorplan 04:15, placement
       04:18, tree 04:20, global route 04:28 (top-grt-20), detailed route
       05:14, final 05:23 (top-final-19) (8 threads)
     - 04:08
     - 05:23
   * - second attempt, tree and global route only (top-grt-21), in
       ``/work/i30b`` on the first attempt's placement
     - 04:46
     - 04:55
   * - third attempt, tree to final (top-grt-22, top-final-21), in
       ``/work/i30b`` on make_signoff_8's placement
     - 05:30
     - 06:20
   * - first attempt's final stage again with the routed ECO
       (top-final-20)
     - 05:47
     - 05:59
   * - top sign-off, recorded (``-j 8``), top_full_13
     - 06:02
     - 07:02
   * - top sign-off again, recorded (``-j 8``), top_full_14, with the
       ``eq_top:slack`` row removed from ``signoff/pending``
     - 07:02
     - 07:47
   * - own checks (own_checks_12); hand-off, bus plan tables, latency
       table, flat table and picture
     - 06:08
     - 06:48

How the figures below were read. Sign-off figures come from the named
sign-off runs. Figures marked "one-corner" come from STA sessions of the
project's own, in ``/var/cache/castlegate/scratch/i30`` and not committed:
one corner loaded, functional mode's constraints, the partitions' Liberty
views and the flow's own extraction (``6_final.spef``) or global route's
estimate. On make_signoff_8's final top such a session read setup -58.8
ps at SS and hold +8.2 ps at FF, the figures of top_full_12, and port skew
29.0 ps, the figure of its clocks check.

The causes, read on make_signoff_8's databases
-----------------------------------------------

* Slew: before the splits, the tree builder's repair had put wire
  repeaters (``wire1232`` to ``wire1236``, ``max_length1237``) into two
  nets of its register tree, and hung registers along the chains. The
  long-leaf split copied each chain buffer to the centres of its
  registers, up to x = 521 um, on its old input net. The stage's own
  estimate read 634 to 715 ps of slew at three of the copies' inputs;
  ``repair_clock_nets -max_wire_length 100`` on the same database, right
  after the split, put 23 buffers into 11 nets and read 29 to 45 ps at
  those three and a fourth. The partitions' tree databases have no such
  net: the same command found only the lane's two root nets (from
  ``clk_i`` and from its register tree's root buffer), and nothing on the
  estimator.
* Setup on the west inputs: global route read their worst setup at -15.9
  ps and their worst hold at -8.1 ps (one-corner), and the extracted
  layout -58.8 and +18.7 ps; ``fft_bins_i[15]`` had +56.6 ps of hold at FF
  behind nine buffers. Between global route and extraction the west
  registers' clock moved about 30 ps earlier against the registers' mean
  (the flow's sessions), and hold repair had spent the setup on hold
  buffers that the extracted hold did not need. Global route's estimate of the clock
  wires' capacitance was 1.85 times the extracted one on the branches
  and 1.45 times on the builder's tree (the wire capacitance of 458 clock
  nets, against 1.16 times on a seventh of the signal nets).
* Lane 3's accumulation valid (-35.3 ps): its capture register hung on one
  of the chain copies above, behind a 204.6 ps stage, and the path into it
  carried 14 hold buffers.

Attempts
--------

1. Repeated clock wires and the implement mode's setup reserve (commit
   6b7f991), then the routed ECO (d05cec6). The clock stage put 21 buffers
   into 9 nets. Global route (top-grt-20) read the west inputs above +30
   ps of setup and at -3.7 ps of hold (one-corner). The final stage
   without the ECO (top-final-19) read setup -4.5 ps at SS from
   ``u_accum_station_0.skid_valid_q`` to ``accum_middle[84]`` (one-corner);
   the ECO's first
   round swapped one cell and left nothing under 3 ps (top-final-20). This
   is the layout that was signed off (top_full_13, below).
2. The branches balanced against the stations' mean measured with the
   tree's wires at 0.115 fF a micron (0.09 x 0.69 / 0.54, the proportion
   above) and the reserve kept (top-grt-21, on the first attempt's
   placement). The clock stage put the partitions and port groups from
   -1.8 to +18.2 ps from the stations' calibrated mean at SS (the west
   group at +13.6 ps, where the first attempt had it at -6.5 ps against
   the uncalibrated mean), and hold repair, held off
   by the reserve, could not reach the west inputs: global route read their
   hold at -53.5 ps (one-corner). Stopped at global route.
3. The balance of the second attempt without the reserve, and the routed
   ECO, on make_signoff_8's placement (top-grt-22, top-final-21). Global
   route read the west inputs at +13.7 ps of setup and -36.1 ps of hold
   (one-corner). The ECO swapped 610 cells in six rounds, and the final
   top read setup +3.0 ps at SS and hold +4.9 ps at FF (one-corner), with
   no pin over 320 ps of slew in the flow's report (worst 318.8 ps), but
   port skew 65.0 ps at ``cr_data_o[139]`` (one-corner), beyond sign-off's
   50 ps: the east registers came out 52 ps later than the clock stage's
   estimate at SS (45 ps in make_signoff_8 and 50 ps in the first
   attempt), where the west registers matched it within a few ps.
   Flat timing on it (not recorded as an own-checks run) missed setup on
   the west inputs by 23.0 ps and hold on the configuration bus into the
   estimator by 10.2 ps, and passed lane 3's accumulation bus (+31.9 ps
   setup, +17.5 ps hold at FF). It was not signed off.

The first attempt was kept: it meets setup and hold in sign-off with port
skew inside sign-off's bar, where the third misses port skew. Its flow
changes are on the landing commit; the second and third attempts' clock
balance is not.

Figures
-------

* Lane (lane_full_19): SIGNOFF PASS, 27 passed, the figures of
  lane_full_18 (setup +3.0 ps at SS, hold +9.8 ps at FF, port skew 21.6 ps,
  clock pin slew 58.8 ps, IR 0.88%, 43.9 mW).
* Estimator (estimator_full_14): SIGNOFF OPEN, 24 passed, open routing,
  lvs and slack, the figures of estimator_full_13 (setup +1.8 ps at SS,
  hold -7.5 ps at FF on 8 endpoints, -6.1 ps at SS on ``cfg_wdata_i[6]``,
  2 router violations with one short at ``u_average.g_store[3]``).
* Top (top_full_13): SIGNOFF FAIL, 25 passed, failed slack only because
  its pending row ``eq_top:slack`` had nothing left to hold ("remove the
  row"), open electrical, constrained and levels. With the row removed,
  top_full_14 on the same build: SIGNOFF OPEN, 26 passed, open
  electrical, constrained and levels, with the same figures. Setup +6.2
  ps at SS, +104.7 at TT, +154.1 at FF; hold +14.9 ps at SS, +12.3 at TT,
  +1.4 at FF, in both modes. Slew over 320 ps on 10 pins at SS and 3 at TT
  and FF, none on the clock tree (``eq_top:electrical``). Functional port
  skew 44.7 ps at ``u_west_station.bins_q[76]`` (sign-off's bar 50 ps),
  clock pin slew 31.6 ps at TT, IR 1.87%, 225.2 mW, 7,882 cells. drc, lvs,
  clocks, crossings, gatesim (20 of 20), bench, coverage, mutants and
  goals pass. The crossing rule on the scan enable, tried again on
  signoff 1.6d, fails as in top_full_12 (88 and 1,381 pins), and levels
  is open on the estimator.
* Own checks (own_checks_12): targets pass at every level (top 7,882 cells,
  SLVT 3.8%), scan shift passes through every chain at every level, the
  four-state run passes, and the gate-level latency is 10 cycles on all
  four subcarriers. The scan enable check passes on the lane and the top
  (1,469 pins, setup +3,516.3 ps against ``core_clk`` and +4,650.0 ps
  against ``ring_clk``, hold +22.4 and +29.0 ps) and fails on the
  estimator (-1.1 ps, as before). Flat timing fails: setup at SS by 10.8
  ps from ``scan_in_i[10]`` into lane 3's scan input, hold at FF by 5.9 ps
  on lane 3's accumulation bus into the top's first station, by 3.9 ps on
  the configuration bus into the estimator and by 7.5 ps inside the
  estimator. The west inputs pass at +5.8 ps.

Report lines:

.. code-block:: text

   SIGNOFF PASS eq_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN eq_estimator (not signed off): 24 passed; open: routing, lvs, slack
   SIGNOFF FAIL eq_top (not signed off): 25 passed; failed: slack; open: electrical, constrained, levels
   fail pending/*: nothing fails under the pending row eq_top:slack: remove the row
   SIGNOFF OPEN eq_top (not signed off): 26 passed; open: electrical, constrained, levels
   fail slew/func/SS: 10 pins over; worst _3847_/A2 0.3841 ns (at most 0.32), u_accum_station_0.skid_q[8]$_DFFE_PP_/D 0.3825 ns (at most 0.32)
   fail crossings/shift: core_clk to ring_clk: no bound on the paths to _5049_/SE, _5061_/SE and 86 more; ring_clk to core_clk: no bound on the paths to _5047_/SE, _5047__split_1/SE and 1379 more
   port_skew/func/SS/core_clk 0.044737 ns (at most 0.05), u_west_station.bins_q[76]$_DFF_P_/CLK at 0.5606, mean 0.6053

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - make_signoff_7 (top_full_10, own_checks_10)
     - make_signoff_8 (top_full_12, own_checks_11)
     - make_signoff_9 (top_full_13, own_checks_12)
   * - top setup at SS / hold at FF
     - +11.9 / +4.9 ps
     - -58.8 / +8.2 ps
     - +6.2 / +1.4 ps
   * - pins over 320 ps of slew at SS
     - 3, worst 382.8 ps, named clock tree pins in ``runs/top_full_10.rst``
     - 14: 7 on the clock tree (worst 716.6 ps) and 7 on lane 3's
       accumulation outputs (worst 382.3 ps in the flow's report)
     - 10, none on the clock tree: 7 on lane 3's accumulation outputs
       (worst 384.1 ps) and 3 on the scan enable (worst 367.9 ps)
   * - top port skew, functional
     - 36.2 ps
     - 29.0 ps
     - 44.7 ps
   * - flat timing, west inputs, setup at SS
     - -0.2 ps
     - -62.8 ps
     - +5.8 ps
   * - flat timing, lane 3's accumulation bus into the top, setup at SS /
       hold at FF
     - +192.9 / +10.4 ps
     - -20.2 / +4.5 ps
     - +50.6 / -5.9 ps
   * - flat timing, configuration bus into the estimator, hold at FF
     - +26.1 ps
     - +4.5 ps
     - -3.9 ps

After the runs, commit c7adb5a corrected a comment in
``flow/top/clock.tcl`` (7 clock pins over the limit in top_full_12, not
14), so ``make`` on this build folder would run the top again from its
tree stage; no other flow input changed after the runs.

What went unchecked: no ``--release`` run was made; of the own checks'
faults none was run on this build. The partitions were not laid out
again.
