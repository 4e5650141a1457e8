top_full_4: the top in the first timed make signoff
===================================================

Built in make_signoff_1 (commit 10abee4, empty build folder) on the
partitions' final views of the same run (lane-final-4, estimator-final-3),
at the top's new pinned 8 threads (top-final-4): floorplan to GDS in
42 minutes, 28 of them detailed route, 0 router violations; flow figures
setup +8.8 ps, hold +2.4 ps, 6,915 cells, utilisation 62.7%, SLVT 3.7%.
The partitions' branches and the port sides meet the stations' mean
within +2.9 to +17.3 ps at SS (``4_cts_partitions.txt``). Its GDS holds both partitions' GDS of
this run.

``signoff run signoff/eq_top.toml --out build/signoff/eq_top -j 8
--record`` (about 35 minutes) ended:

::

    SIGNOFF FAIL eq_top (not signed off): 23 passed; failed: drc; open: ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - top_full_4
     - top_full_3
   * - drc
     - the deck passes; fails only on the stale pending row (the lane's
       pin-column vias are gone)
     - 28 M4.S.2 markers in lane 0
   * - slack
     - setup +21.1 ps (SS); hold -13.8 ps at FF (8 endpoints,
       ``cr_status_i[7]`` to ``east_status[7]``)
     - setup -26.8 ps, hold -6.8 ps
   * - ir
     - 11.8% (VSS) and 11.6% (VDD) against 2.0%, at the lanes' centres
     - the same
   * - clocks
     - clock slew 94.4 ps at TT on 40 of 1,400 pins
       (``u_west_station.accept_q``); port skew passes
     - 126 ps on 53 pins
   * - electrical
     - ``u_lane_3/scan_in_i[0]`` 467.6 ps against 320 ps
     - 457.9 ps and a second pin
   * - levels
     - both partitions' runs fail (lane_full_6, estimator_full_3)
     - the estimator's
   * - power
     - 221.8 mW (TT, workload run)
     - 221.7 mW

The IR, clock slew and scan input misses have causes read and fixes built
and tested outside main, not landed yet (grid-1): the partitions' current is taken at
their strap pins' middles, leaves of the station tree stretch along the
channel, and the scan input crosses the estimator with no row for a
repeater.
