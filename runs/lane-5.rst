lane-5 and lane-6: edge pins below the memories
===============================================

Up to lane-4 the lane's 540 pin rows spread over the whole height of the
west and east edges, four M4 tracks apart. The memories stand on the north
core edge and block M2 and M4, the only horizontal routing layers of a
partition, from y = 56.9 um up. Every pin beside them had to reach logic
below or beside the memories. The global route of lane-4 finished with
12,201 congested gcells and took 15 minutes. The congestion report shows
horizontal demand where the capacity is zero:

::

    violation type: Horizontal congestion
        srcs: net:_00571_ net:_02460_ net:net1095 net:u_accum_station.incoming\[88\]
        comment: capacity:0 usage:4 overflow:4
        bbox = (67.8300, 78.0900) - (68.4000, 78.6600) on Layer -

In lane-5 all pins stand below the memories, on every second M4 track. The
overflow fell to 2,253, nearly all of it over the west memory, where the
placer had put cells in the 10 um column between the memory and the west
edge. Those cells reach the rest of the lane only across the memory. In
lane-6 the west memory moved onto the west core edge, the pilot buffer
channel grew from 14 to 18 um and the overflow fell to 112, at the mouth of
the 8 um coefficient channel. lane-7 widened that channel to 10 um.

.. list-table::
   :header-rows: 1

   * - run
     - pins
     - overflow
     - global route
     - WNS (ps)
   * - lane-4
     - whole edge
     - 12,201 congested gcells
     - 15 min
     - -8.3
   * - lane-5
     - below the memories
     - 2,253
     - 4.5 min
     - -3.3
   * - lane-6
     - west memory on the core edge
     - 112
     - 2.6 min
     - -5.0
   * - lane-7
     - coefficient channel 10 um
     - 1
     - 21 s
     - -1.8

The pins now use every second M4 track, not every fourth as the first bus
plan assumed. Detailed routing has not been run, so pin access at that
density is not checked yet.
