estimator-grt-7: placement density 0.45, with the channel clock plan
====================================================================

The estimator was built from synthesis to global route at its pinned 8
threads on the committed flow of commit 10559aa (clock gates grouped by
memory channel, sink clusters of at most 12 um) with one change: the
placement target density is 0.45 instead of 0.62 (``flow/estimator/
setup.tcl``).

Why: in estimator-route-2 the router began with 20,701 violations, most
of them on M2 and M3, and the placed layout (``runs/estimator_place.png``)
showed the channels between the memories and the band below them packed
to the placer's target density, with about a fifth of the core empty
south of the band and in the north-east. Global usage was low (M2 34%,
M3 34%, M4 17%, M5 11%), so the violations were local crowding, and a
lower target spreads the cells into the empty area.

Figures (``build/estimator/reports``; slow corner):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - other
   * - placement (3_place)
     - +1.7
     - 0
     - -13.7
     - utilisation 50.3%; a placement-time global route at 0.25 on every
       layer read 3,281 overflows (1,201 at 0.62)
   * - tree (estimator-cts-6)
     - -7.9
     - -48.0
     - -3.3
     - 45,662 cells, 216 gate copies, 6,577 hold buffers (7,885 in
       experiment A at 0.62), latencies 292 to 445 ps at SS
   * - global route without repair (estimator-grt-7)
     - -123.1
     - -20,032.9
     - -81.0
     - no overflow (14 at 0.62); experiment A at 0.62: -185.4 ps,
       -36,553 ps, -77.3 ps

The worst setup paths at global route (``5_1_grt_path_groups.txt``): a
scan chain's last flop (``u_average.g_store[0].u_sram.addr_i[7]``) to
``scan_out_o[7]`` on the west edge (-123.1 ps), reset to ``cfg_rdata_o``
registers (-111.1 ps, 16 endpoints), ``difference_shift_q`` to
``step_q`` in the average unit (-98.9 ps, 133 endpoints), and the scan
enable into split clock gates (-72.6 ps). The slot decode into the
inverse store, -180.6 ps at 0.62, is at -63.0 ps.

The placement-time congestion figure rose while the global route's fell.
That figure comes from a route of the placed netlist before the tree and
repair, with 0.25 taken off every layer; the flow judges ideas at the
global route after the tree, and there the overflow went from 14 to 0.

Experiment D: repair at global route on this tree
-------------------------------------------------

On a copy of the flow without the estimator's no-repair hook, in a
scratch build folder on 3 threads, from this run's ``4_cts.odb`` (not a
flow run of its own). Slew and capacitance repair added 372 buffers on
186 nets; setup repair left -87.6 ps (21 endpoints, the worst again
``scan_out_o[7]``). Hold repair found 1,422 endpoints, inserted 1,562
buffers and ended at -11.3 ps (-13.4 ps after legalisation and a new
global route); its second round found 385 endpoints and had reached
-8.1 ps with 159 more buffers when it was stopped to free the cores for
the top's sign-off. Each round took about an hour on 3 threads. At 0.62
(experiment B, estimator-grt-6) the first round stayed at -53.0 ps. Hold
repair at global route converges on this placement, so the next build
of the estimator can take it up again.

The detailed route of this global route ran as estimator-route-3.
