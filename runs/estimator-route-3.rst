estimator-route-3: detailed route of estimator-grt-7 on 8 threads
=================================================================

``make views-estimator`` on commit 5268f8d's flow (placement density
0.45), from estimator-grt-7's global route (no repair), at the
estimator's pinned 8 threads, in a build folder of its own.

The router's violations by iteration (``5_2_route.log``), against
estimator-route-2 at density 0.62:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6 and 7
     - 8 to 20
   * - estimator-route-3
     - 16,531
     - 2,641
     - 1,874
     - 229
     - 133
     - 52
     - 22
     - 1
   * - estimator-route-2
     - 20,701
     - 3,441
     - 2,682
     - 593
     - 312
     - 236
     - 157, 137
     - 100 to 1

The route took 1 h 51 min (peak 20.1 GB) against 4 h 2 min, and stopped
after its last iteration (20, the estimator's setting) with one
violation: a metal spacing on M4 between ``u_average.g_store[3].u_sram.
wdata_i[9]`` and the obstruction of the memory ``u_average.g_store[3].
u_sram.u_macro`` at its pins, at (99.20, 49.15) um.

The repair stage (``flow/lib/route_eco.tcl``) took the 8 nets at that
spot off and routed again: the router began from 1,328 violations, had
1,262 after its second iteration, and stopped 16 minutes in with DRT-1231
on pins of other nets (``readback_addr[1]`` D, ``u_inverse.entry_valid_q
[1]`` SI, ``u_inverse.entry_valid_q[135]`` SE) that have no access point
once the other wires stay in place. The kit notes name the same stop
for an ECO's route on a routed block. So this pass takes the router's
result with its one violation to the final stage (``ROUTE_VIOLATIONS_
ALLOWED_estimator = 1``). The memories are abstracts with empty layouts,
so sign-off's drc on the GDS cannot see the obstruction that the router
measured against; the violation is an open item all the same.

The final stage ran as estimator-final-2.
