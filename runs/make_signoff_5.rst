make_signoff_5: a full build after release 1.0
==============================================

``make -k -j3 signoff handoff SIGNOFF_ARGS=--record`` in a worktree with
``build`` linked to an empty folder under /var/cache, on the machine of
make_signoff_4 (15 cores, 47 GB), at the pinned thread counts (lane 4,
estimator 10, top 8). It was started at 22:03 UTC on 2026-12-24 on commit
9da884c. Three commits were checked out in the worktree while it ran:

* 4b6c60a and 03a66bf (at 23:29 and 23:38) change only the top's
  clock script (``flow/top/clock.tcl``) and the documents, before any of
  the top's stages after synthesis had run;
* 60bf8aa (at 00:54) lets the estimator take 6 router violations into its
  final stage. The build was stopped for it 22 minutes into the
  estimator's repair stage, whose round stood at 7 violations, and
  ``make`` was started again on the same folder; every stage that had
  finished kept its stamp, and the lane's sign-off ran a second time.

So every stage ran on the content of commit 60bf8aa, each once, and the
build was not one uninterrupted run. Against make_signoff_4 (release 1.0)
the flow changed in:

* the estimator's memories' clock lead, 140 ps in place of 60
  (estimator-grt-17);
* timing-driven global placement in the estimator;
* a second slew repair at global route at every level, after timing
  repair, with one more hold round where hold is short;
* the top's clock branches through the channels, balanced on legal
  locations (top-final-12), and the builder's gate-only leaves split by
  location (top-grt-13).

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - lane: placement 22:06, tree 22:07, global route 22:31, detailed
       route 23:07, final 23:09, views 23:10, then hand-off (4 threads)
     - 22:03
     - about 23:11
   * - lane sign-off, recorded (``-j 3``), lane_full_16; run again after
       the restart, 00:55 to 01:22, with the same verdict
     - about 23:11
     - about 23:38
   * - estimator: placement 22:12, tree 22:19, global route 22:53,
       detailed route 00:32, repair stage stopped at 00:54 and run again
       with 6 allowed, final 00:57, views 00:59 (10 threads)
     - 22:03
     - 00:59
   * - estimator sign-off, recorded (``-j 4``), estimator_full_9
     - 00:59
     - 01:29
   * - top: floorplan 01:01, placement 01:03, tree 01:04, global route
       01:11, detailed route 01:39, final 01:45 (8 threads)
     - 00:59
     - 01:45
   * - top sign-off, recorded (``-j 8``), top_full_8
     - 01:45
     - 02:25
   * - own checks, own_checks_8
     - 02:25
     - 02:31

Figures:

* Lane (lane-final-10): global route's second slew repair found 19 slew
  misses and put in 34 buffers, and hold at global route went from 19.6 to
  15.7 ps; final stage setup +30.2 ps, hold +13.6 ps, 26,304 cells,
  55.2%. lane_full_16: SIGNOFF PASS, 27 passed, setup +39.7 ps, hold +4.7
  ps at FF, port skew 18.2 ps, clock slew 21.7 ps, IR 0.94% VDD and 0.88%
  VSS, 43.5 mW.
* Estimator: placement read setup -5.3 ps and a route overflow of 754
  (make_signoff_4: -8.1 ps, 1,126). Global route (estimator-grt-18):
  setup repair ended at -82.3 ps (make_signoff_4: -184.2 ps), and the
  stage at -46.8 ps, TNS -10,535.4 ps, hold +1.6 ps, 42,673 cells, 53.2%;
  the worst paths were input ports in the flow's implement mode and the
  slot counter into the store entries, no longer the memory read path.
  The detailed route (estimator-route-9) began at 2,474 violations and
  ended its 20 iterations at 6, all at u_average.g_store[3]'s read-data
  pins; the repair round stood at 7 and was stopped. Final stage
  (estimator-final-6): setup -38.8 ps, hold -7.0 ps, no slew or
  capacitance miss. estimator_full_9: SIGNOFF FAIL, 23 passed; setup
  -37.6 ps at SS on 130 endpoints (u_core.slot_q[1] into
  u_core.g_store[16].g_entry.entry[10]), +86.9 ps at TT, +142.8 ps at FF;
  hold -5.9 ps at SS (cfg_wdata_i[6]) and -7.0 ps at FF on 4 endpoints;
  electrical passes on every item and fails only on release 1.0's pending
  row; routing fails on the 6 violations and lvs on the one short among
  them; drc passes; port skew 35.4 ps, clock slew 34.3 ps, IR 0.43%,
  45.4 mW, 53.2%.
* Top (top-grt-14, top-final-13): at the tree stage the stations' mean
  arrival was 580.7 ps at SS (642.3 ps in make_signoff_4; the estimator's
  view now gives 408.0 ps of insertion against 447.5), and five gate-only
  leaves were split into six more copies. Global route read setup -75.2
  ps, TNS -348.2 ps, hold +3.6 ps; the final stage setup -8.4 ps, hold +9.7
  ps, 8,385 cells. top_full_8: SIGNOFF FAIL, 24 passed. Setup -8.4 ps at
  SS on one endpoint, lane 3's accumulation valid into a copy of a station
  clock gate's enable; hold +6.3 ps at FF, where top_full_7 missed by 8.1
  ps on the east status inputs. Port skew 40.3 ps (top_full_7: 53.8 ps),
  its worst a register-bus register 40 ps before the mean, and clock slew
  58.1 ps at TT, so every clocks item passes and the check fails only on
  release 1.0's pending row. 8 slew pins at SS on lane 3's accumulation
  nets (worst 376.9 ps). gatesim fails at random-state seed 2 in all 8
  tests, on the lane's stream check at 3 ns (the pending list, eq_top:gatesim).
  drc, lvs, routing, IR (1.88% VSS, 1.48% VDD) and goals (586.2 x 243.8
  um) pass; 223.8 mW; levels fails on the estimator.
* Own checks (own_checks_8): targets pass at every level, the estimator at
  53.2% within its band of 50 to 54% for the first time; scan shift,
  four-state and gate-level latency (10 cycles on all four subcarriers)
  pass. Flat timing passes every bus segment and every port path at SS
  and FF, with and without common-path credit below ``clk_i`` (closest:
  lane 3's accumulation bus into the first top station at +4.1 ps setup,
  the east inputs at +3.5 ps hold at FF), and fails only inside the
  estimator, on the paths of its own sign-off.

No ``--release`` run was made on this build, since the estimator and the
top do not pass; release 1.0 (make_signoff_4) stays the release. The
hand-off documents generated from release 1.0's databases (the bus plan's
tables, the flat timing table, the clock latency table) were not
regenerated from this build. The pictures ``estimator_final.png`` and
``top_final.png`` show this build.
