estimator-route-1: detailed route of the unrepaired global route
================================================================

The detailed route started from estimator-grt-5 (global route without
repair, one congested cell allowed) on 4 threads. It ended after the full
64 iterations with 4 violations, and the stage stopped on them as it
should. Because the stage stops before it saves, the routed database was
not kept, so there is no estimator GDS, view or sign-off run from this
pass.

::

    [INFO DRT-0267] cpu time = 13:47:44, elapsed time = 04:21:02, memory = 16852.46 (MB), peak = 19114.91 (MB)
    figure: router_violations 4
    Error: route.tcl, 94 route: 4 violations after detailed routing

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - elapsed (min)
   * - 0
     - 20,451
     - 28
   * - 1
     - 3,755
     - 40
   * - 2
     - 3,019
     - 31
   * - 3
     - 579
     - 22
   * - 8
     - 73
     - 6
   * - 12
     - 12
     - 2
   * - 19 to 63 (stubborn and guide tiles)
     - 6 to 4
     - 3 to 5 each for the stubborn tiles

The four that stayed are all against memory macros, three of them shorts
on M4 where the memories' pins lie:

::

    Short          net u_inverse.u_high_sram.rdata_o[19] / inst u_inverse.u_high_sram.u_macro   M4
    Short          inst u_average.g_store[3].u_sram.u_macro / net net3488                      M4
    Short          inst u_inverse.u_low_sram.u_macro / net clknet_0_u_average.result_clk_split_10  M4
    Metal spacing  inst u_average.g_store[1].u_sram.u_macro / net net2527                      M2

Next steps, none of them run yet:

* Let the route stage keep an unclean result under a name of its own
  before it stops, so that an ECO can mend the last violations instead of
  a new four-hour route. This changes the shared route script, so every level's
  route stage reruns once.
* The first three iterations take 100 minutes. The estimator's congestion
  at the memories' pin edges and the unrepaired hold (-474 ps at global
  route, estimator-grt-5) both come from its clock plan, which is the
  larger fix.
* The top's extraction (top-final-1) gave long clock wires half the
  capacitance of the flow's estimate. The estimator's hold at global route
  is read on the same estimate, so part of the -474 ps may not be real.
  Nothing was measured on the estimator to show it.
