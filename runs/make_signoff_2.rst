make_signoff_2: first release build of release 1.0, cut off by a machine replacement
=====================================================================================

``make -k -j3 signoff handoff SIGNOFF_ARGS="--release --record"`` on a
clean checkout of commit 30371b7, with ``build`` linked to an empty folder
under /var/cache, on this machine (15 cores, 47 GB): 07:08 to 10:08 UTC,
10,803 s wall clock, exit status 2.

``signoff`` refused the combined arguments at every level ("SIGNOFF ERROR:
CI and releases compare figures with the record; write it in a run of your
own"), so every level was built to GDS and views, the own checks and the
hand-off ran, but no sign-off run came out of ``make``. The sign-off runs
were then started by hand on the same build folder, first with
``--record`` and then with ``--release``, each with its own ``--out``.
The Makefile now says that ``SIGNOFF_ARGS`` takes one of the two.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - lane: synthesis, global route, detailed route, final and views
       (4 threads)
     - 07:08
     - 08:00
   * - estimator: placement 07:16, tree 07:21, global route 07:55,
       detailed route to 09:03, final 09:06 (10 threads)
     - 07:08
     - 09:08
   * - top: placement 09:12, tree 09:13, global route 09:21, detailed
       route to 09:55 (8 threads)
     - 09:08
     - 10:02
   * - hand-off (clock latency table 10:03), own checks, flat timing
     - 10:02
     - 10:08

Runs that finished, with their figures:

* lane_full_12 (``signoff run signoff/eq_lane.toml --out build/signoff/eq_lane
  -j 3 --record``): SIGNOFF PASS, setup +30.1 ps, hold +4.7 ps, the same
  figures as lane_full_11.
* lane_release_1 (``--out build/signoff/eq_lane_release --release``):
  SIGNOFF PASS, 28 checks passed.
* estimator_full_7 (``--record``): SIGNOFF OPEN on slack and electrical.
  Setup -292.7 ps at SS on 23 endpoints (a memory's read data,
  ``u_average.g_store[1].u_sram.u_macro/rd_out[112]``, through the
  smoother into ``u_core.g_store[19].g_entry.entry_d[16]``), -68.5 ps at
  TT, +50.4 ps at FF; hold +1.6 ps at FF; 44 pins over the slew limit at
  SS (worst 453.3 ps), 14 at TT, 9 at FF; one output over its capacitance
  limit (25.8 fF against 23.04 fF); port skew 25.0 ps at SS; clock slew
  40.65 ps; IR drop 0.45% VSS and 0.43% VDD; 45.26 mW; 34,956 cells after
  synthesis; cell area 6,927.5 um2. Its synthesis differs from
  estimator-final-5's: the assertion-only commit 325a1a5 changed the
  mapped netlist (5,024.3 against 4,997.5 um2 of synthesised area).
* own_checks_6 (inside ``make``): targets pass for the lane (55.1%) and the
  top (channels at most 12 um, SLVT 3.6%) and fail for the estimator
  (54.2% against the band 50 to 54%); scan shift passes on every chain;
  four-state passes; the gate-level latency is 10 cycles on all four
  subcarriers (1,405 inputs each); flat timing fails: the estimator's
  setup -281.8 ps at SS, the west and east input ports' hold -10.5 and
  -9.4 ps at FF with and without common-path credit, and lane 3 into the
  first top station passes at +14.0 ps.
* The top's final stage read setup -0.3 ps and hold +8.6 ps (8,579
  cells); at global route it read -86.2 ps on the implement mode's scan
  and test inputs.
* The hand-off built every view; the clock latency from ``clk_i`` to the
  port registers (mean, SS/TT/FF) was 658.6/498.5/405.2 ps west and
  716.8/543.8/441.8 ps east, about 80 ps longer at SS than on top-final-9,
  which is not explained.

The top's own sign-off (``--record``) and the estimator's ``--release``
run were running when the machine was replaced; their results and the
build folder were lost. The generated bus tables, flat timing table and
layout pictures of this run were copied into the repository before that.
make_signoff_3 repeats the release build from an empty folder.
