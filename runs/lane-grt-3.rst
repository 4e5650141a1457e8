lane-grt-1 to lane-grt-3: the memory channel mouths
===================================================

The first global route of the clock-tree database (lane-grt-1, on
lane-cts-3) used the placement's layer adjustment of 0.25 on M2 to M5. It
ran 117 extra iterations, took nine minutes and stopped:

::

    M3              327199        102209           31.24%             0 /  1 / 10
    M5              240513         17996            7.48%             0 /  1 /  8
    Total          1068137        314943           29.49%             0 /  2 / 18
    [ERROR GRT-0116] Global routing finished with congestion.

A route of the same database that was allowed to finish congested put
every overflowed gcell at the mouth of the pilot buffer channel (x = 33
to 53 um, y = 56 to 58 um) or of the coefficient channel (x = 93 to
104 um, y = 69.5 to 70.1 um). The channels carry the 512 read data bits
of the pilot buffer and the coefficient reads down to the logic, and the
memories block M2 and M4 beside them, so the vertical layers take the
load:

::

    srcs: net:u_pilot_buffer.r_read\[11\] net:u_pilot_buffer.r_read\[12\] ...
    comment: capacity:21 usage:24 overflow:3
    bbox = (51.3000, 56.4300) - (51.8700, 57.0000) on Layer -

The fix keeps more vertical tracks for the global route. In lane-grt-3
the busiest layer, M2, is at 42.9% of its resources, so the detailed
router still has room.

.. list-table::
   :header-rows: 1

   * - adjustment M2 / M3 / M4 / M5
     - database
     - overflow
   * - 0.25 / 0.25 / 0.25 / 0.25
     - lane-cts-3
     - 18, GRT-0116 (lane-grt-1); 33 when allowed to finish
   * - 0.25 / 0.15 / 0.25 / 0.10
     - lane-cts-3
     - 0 when allowed to finish
   * - 0.25 / 0.15 / 0.25 / 0.10
     - lane-cts-4
     - 8, GRT-0116 (lane-grt-2)
   * - 0.20 / 0.10 / 0.20 / 0.05
     - lane-cts-4
     - 0 when allowed to finish
   * - 0.20 / 0.10 / 0.20 / 0.05
     - lane-cts-5
     - 0 (lane-grt-3)

lane-grt-3 then repaired design rules, setup and hold on the routed
parasitics:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - cells
     - utilisation
   * - lane-cts-5
     - 5.3
     - 5.3
     - 23,850
     - 55.5%
   * - lane-grt-3
     - 1.4
     - 9.5
     - 24,460
     - 55.8%

The routed parasitics found 472 new hold misses, which took 542 more
buffers. The figures are the flow's own, with the memories' typical-only
views, and are estimates.
