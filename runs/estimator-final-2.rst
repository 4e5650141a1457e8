estimator-final-2: fill, GDS and views of estimator-route-3
==========================================================

``make views-estimator`` (commit c1816df's flow) at 8 threads: fill, the
threshold-voltage swaps of the final stage (222), extraction, GDS, and
the hand-off views one corner a session. Fill to views took 5 minutes.

The flow's final report (``build/estimator/reports/6_final_*``, slow
corner for setup, both corners for hold, extracted parasitics), against
estimator-final-1 at density 0.62 and on the old clock plan:

.. list-table::
   :header-rows: 1

   * - figure
     - estimator-final-2
     - estimator-final-1
   * - setup WNS / TNS
     - -133.2 ps / -17,154 ps
     - -246.9 ps / -47,692 ps
   * - hold WNS
     - -92.2 ps
     - -357.5 ps
   * - pins over the 320 ps slew limit (310 ps in the flow)
     - 287 (worst 845 ps)
     - 446 at sign-off
   * - pins over the capacitance limit
     - 6 (worst 58.8 fF against 46.1 fF)
     - 2 at sign-off
   * - cells, utilisation
     - 45,662, 54.4%
     - 46,664, 54.5%
   * - router violations
     - 1 (estimator-route-3)
     - 0

Worst paths (``6_final_path_groups.txt``): ``difference_shift_q`` to
``step_q`` in the average unit (-133.2 ps, 156 endpoints), a chain's last
flop to ``scan_out_o[7]`` (-125.9 ps), reset to the ``cfg_rdata_o``
registers (-111.2 ps), the slot decode into the inverse store (-69.8 ps,
200 endpoints). Worst hold: the write-data registers of
``u_average.g_store[2]`` into their memory's pins (-92.2 ps), which need
50 ps of hold.

Nothing was repaired after the tree in this pass (the estimator's
no-repair hook at global route), which is why the slew misses stand;
experiment D in estimator-grt-7 shows that repair at global route now
converges on this placement.

The picture ``runs/estimator_final.png`` is drawn from this GDS (``make
picture-estimator``). Its sign-off run is estimator_full_2.
