estimator-cts-1 and estimator-grt-1: the lane's clock plan on the estimator
===========================================================================

estimator-7 reached 0 ps at placement, so the estimator went through the
same back end as the lane: the lane's clock plan (one register tree of
BUFx12 and BUFx16f, memory clock buffers on its root net) and the lane's
layer adjustments for the global route.

The tree met timing on placement parasitics, but hold repair added 7,949
buffers for 5,426 endpoints, and utilisation rose from 50.4% to 54.3%:

::

    [INFO RSZ-0046] Found 5426 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7949 hold buffers.

The global route itself had no overflow. On its parasitics the tree no
longer held together, and hold repair was stopped after about 75 minutes
of the stage, at iteration 20:

::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -249.333 | -171495.250 | u_receiver.c_low_q[122]$_DFF_P_/D
           20 |       1 |      60 |            0 |    +0.0% | -199.483 | -169225.078 | u_receiver.c_low_q[124]$_DFF_P_/D

A separate session on the estimator-cts-1 database, globally routed with
the same settings and not repaired, shows why:

.. list-table::
   :header-rows: 1

   * - parasitics
     - register latency, slow (ps)
     - spread, slow (ps)
     - registers over 30 ps from the mean
   * - placement (estimator-cts-1, the flow's report)
     - 326.7 to 484.1
     - 157
     - not counted
   * - global route (the separate session)
     - 386.6 to 678.9
     - 292
     - 4,815 of 7,168

The flow's report takes the earliest and the latest arrival at any clock
pin, memories included. The separate session took each register's
midpoint between early and late arrival, registers only, so the two rows
differ in method as well.

The worst hold paths run from ``accum_i`` into the receiver at the south
edge (-302 ps at the slow corner). The receiver's clock passes the
latency balancing buffers that the builder put at the root, and on
routed wires those buffers sit on long branches (44 ps of wire and
133 ps of slew between ``delaybuf_32_core_clk`` and
``delaybuf_33_core_clk``), while the port budgets count from the mean
arrival. The averager's gated branches spread by up to 170 ps each.

Not done: the estimator's detailed route, GDS, views and sign-off run.
It needs a clock plan of its own before routing, in particular for the
averager's gated branches and the receiver's branch, and the root
balancing buffers must stay short. Its clock script is the lane's for
now.
