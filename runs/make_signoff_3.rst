make_signoff_3: second release build, on the replacement machine, stopped in the estimator's route repair
=========================================================================================================

``make -k -j3 signoff handoff SIGNOFF_ARGS=--record`` on a clean checkout
of commit 30371b7, with ``build`` linked to an empty folder under
/var/cache, on the machine that replaced make_signoff_2's (15 cores,
47 GB), from 11:00 UTC. The thread counts were the pinned ones (lane 4,
estimator 10, top 8).

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - lane: synthesis to GDS and views (4 threads)
     - 11:00
     - 11:58
   * - lane sign-off, recorded (``-j 3``), lane_full_13
     - 11:58
     - about 12:28
   * - estimator: synthesis 11:01, placement 11:09, tree 11:13, global
       route 12:01, detailed route 13:14 (10 threads)
     - 11:00
     - 13:14
   * - estimator: repair of the route's last violations (``5_route``)
     - 13:14
     - 13:43, stopped on DRT-1231

Figures:

* Lane: the final stage repeated lane-final-9 exactly (setup +26.3 ps,
  hold +12.8 ps, 26,172 cells, 55.1%). lane_full_13 (``--record``):
  SIGNOFF PASS, 27 passed, with lane_full_12's figures (setup +30.1 ps,
  hold +4.7 ps, port skew 16.5 ps, clock slew 22.0 ps, IR 0.88%, 43.5 mW).
  lane_release_2 (``signoff run signoff/eq_lane.toml --out
  build/signoff/eq_lane_release -j 3 --release``): SIGNOFF PASS, 28 passed.
* Estimator: synthesis gave make_signoff_2's area (5,024.3 um2). The tree
  stage read setup +1.4 ps and hold -4.6 ps; global route read setup
  -195.7 ps (TNS -2,783.2 ps) and hold -1.0 ps, 44,797 cells, 54.3%,
  against -253.5 ps at make_signoff_2's global route: at the same thread
  count the estimator did not repeat on this machine, while the lane did.
  The worst path is make_signoff_2's class: ``u_average.g_store[1]``'s
  read data (``rd_out[112]``, 240 ps after its clock at SS) through 19
  cells of the smoother's carry chain into
  ``u_core.g_store[19].g_entry.entry_d[16]``. Read from the database, the
  chain's cells stand in three clusters (x = 34, 84, 37 and then 140 um),
  and three of its nets carry about 25 fF at 100 to 130 ps each; the
  memory is clocked at 507 ps and the capturing gated leaf at 429 ps, 78
  ps earlier, since the memory's lead is taken against its own channel's
  registers, not against the registers that read it.
* The detailed route ended with 2 violations (a metal spacing on M2 at
  ``u_average.g_store[1]``'s pins and a short with ``u_average.g_store[3]``'s
  M4 obstruction), one more than the estimator may take to its final
  stage. The repair round took 16 nets off and stopped after 29 minutes
  on DRT-1231 (pins without an access point on two scan nets that the
  round had not touched), so the estimator's final stage, its views, the
  top and the remaining sign-off runs did not start.

Commit 0834b70 makes the repair take the named pins' nets off and route
again. ``make`` went on from a checkout of that commit in the same build
folder at 13:50 (the lane's sign-off ran again beside it, lane_full_14,
until 14:12, with the same result); only the estimator's repair stage ran
again. Its first attempt stopped on DRT-1231 on the same two pins; the
second took their wires off and went on, as the change meant. The router
read in all 427,885 guides and routed the whole design again: it began
from 3,423 violations, stood at 1,663 from the middle iterations on, and
ended its 64 iterations at 15:16 with 1,663 (1,661 metal spacings, nearly
all against VDD and VSS, one short and one cut spacing). The second round
then stopped because ``violation_nets`` could not find one source net of
the report, ``u_core.g_slice\[1\].u_slice/_3616_``. ``make`` ended with
exit status 2 after 5,093 s, at 15:15.

What this shows: on the estimator's routed database, a repair round is a
full detailed route that does not converge, so the route's last
violations cannot be repaired this way. Why the round meets the supply
nets where the first route did not is not analysed. The estimator's final
stage, its views, the top and the estimator's and top's sign-off runs did
not run in make_signoff_3; the build folder holds the lane's final
database and the estimator's ``5_2_route.odb``.
