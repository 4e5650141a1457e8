estimator-route-7: repair round with the tree's non-default rules taken off
===========================================================================

A trial of the route repair stage on a copy of make_signoff_3's
``estimator/5_2_route.odb`` (estimator-route-5: an M2 spacing at
``u_average.g_store[1]``'s pins and an M4 short with
``u_average.g_store[3]``'s obstruction), at 4 threads, in a build folder
of its own, 16:32 to 16:56 UTC. The one change against the stage as it
stood: before the round, the non-default rule was taken off each of the
604 nets that carried one (``$net setNonDefaultRule NULL``); the wires
stayed as the first route drew them, and the round took off the 16 nets
that the violations name, as before.

Violations by iteration (``5_route.log``):

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - estimator-route-7
     - 173
     - 2
     - 2
     - 2
     - 0
   * - estimator-route-5 (rules kept)
     - 1,772
     - 1,668
     - 
     - 
     - 1,663 at iteration 64

The router took 19 minutes (17.7 GB at its peak), no pin stopped it
with DRT-1231, and the stage ended with ``figure: router_violations 0``
and no antenna violation. The stage's change (``flow/lib/route_eco.tcl``)
is this trial's, committed after release 1.0's build had started, so
release 1.0's estimator takes its 2 violations to GDS
(``ROUTE_VIOLATIONS_ALLOWED_estimator = 2`` at commit 72edc0e) and the
flow after it takes none. Timing of this database was not read; the
estimator's final stage and sign-off did not run on it.
