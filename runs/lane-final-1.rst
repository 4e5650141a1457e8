lane-final-1: detailed route, fill and GDS
==========================================

The detailed route of lane-grt-3 ran on M2 to M5 with the global route's
guides and finished clean after eleven iterations, in 35 minutes on four
threads:

::

    [INFO DRT-0199]   Number of violations = 8851.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO ANT-0002] Found 0 net violations.

The kit's technology LEF has no antenna rules, so the antenna check finds
nothing by construction, and the kit has no diode cell for a repair.

The first fill stopped at once:

::

    [ERROR DPL-0050] No fillers found for RVTN.

A gap takes the threshold implant of the cells beside it, so the filler
list needs every flavour that the lane uses (L, R and SL). Only the plain
FILLER and FILLERxp5 cells are used, since a decap cell placed after
routing can break spacing to the wires. The flow's placement report
counts every cell, fillers included, and gave 204,183 cells at 95.2%.
The final stage now writes the database, DEF, netlist and GDS with the
fillers and then removes them in its own session before extraction and
the report.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - parasitics
   * - lane-grt-3
     - 1.4
     - 9.5
     - global route
   * - lane-final-1
     - 24.6
     - 7.2
     - extracted (the platform's RC rules, one set for both corners)

Setup came out 23 ps better once extracted. The GDS holds 156 cells. The
two memory masters are empty, as the kit ships them as abstracts only.
Pin shapes are on datatype 251 and labels on datatype 2, as the
platform's layer map gives them.

The two checks that this stage adds were each seen to fail once on a bad
input: the count of the router's report stopped the stage on a report
that held one short, and the GDS stream stopped when no empty cell was
allowed, naming the two memory masters.

The hand-off views were then written from this database: the abstract
LEF, the netlist, the SPEF and a Liberty view for each of the slow,
typical and fast corners, each in a session of its own and without a
driving cell on ``clk_i``. The slow session reported a hold slack of
-5.85 ps on the view's own constraints. That figure has no driver on the
clock port, so it is not the sign-off figure, and it was not traced.

The routed lane, M2 (blue), M3 (red), M4 (green) and M5 (orange), drawn from
``build/lane/6_final.gds`` by ``flow/lib/gds_image.py``:

.. image:: lane_final.png
