top-final-3: partitions drawn in the top's GDS, grid, port gates and balance
==========================================================================

``make route-top ABSTRACTS_top=`` and ``make final-top ABSTRACTS_top=`` at
4 threads on the flow of commits 8c6c6a9 to c1816df: the lane's final
views (lane-final-3) and the estimator's views from the tree stage of
its new build (estimator-cts-6, ``make abstract-estimator
ABSTRACT_SOURCE=4_cts``, insertion delay 286.8 to 402.5 ps at SS), since
the routed estimator-final-1's views carried 549 ps of insertion delay
and gave the top's global route -348.5 ps into the estimator's scan
inputs before its repair stopped on RSZ-0074 (that first attempt is not
kept). The top's GDS reads in build/estimator/6_final.gds, which in this
run is still estimator-final-1's.

Changes against top-final-2: each partition's GDS is read into the top's
GDS; M9 straps centred 4 um either side of each bump; M5-to-M8 via stacks
in at most four rows; port register gates as ICGx4; the builder's sink
clusters at 30 um and 12 sinks; the stations' mean taken again in each
balancing round.

Times: floorplan 02:47, tree 02:54, global route 03:00, detailed route
04:07 (1 h 5 min, clean after iteration 6: 2,603; 693; 711; 20; 7; 7; 0;
peak 17.1 GB), final stage 6 minutes.

Levels at the tree stage (``4_cts_partitions.txt``):

::

    slow: stations' mean arrival 506.3 ps
      u_lane_3/clk_i         pin  306.5 + inside  195.6 =  502.0 ps,   -4.2 ps from the stations
      u_lane_2/clk_i         pin  312.8 + inside  195.6 =  508.4 ps,   +2.1 ps from the stations
      u_lane_1/clk_i         pin  307.1 + inside  195.6 =  502.7 ps,   -3.6 ps from the stations
      u_lane_0/clk_i         pin  326.7 + inside  195.6 =  522.2 ps,  +16.0 ps from the stations
      u_estimator/clk_i      pin  163.6 + inside  344.7 =  508.3 ps,   +2.0 ps from the stations
      clkbuf_port_west/A     pin  459.2 + inside   64.2 =  523.4 ps,  +17.2 ps from the stations
      clkbuf_port_east/A     pin  417.7 + inside   91.4 =  509.1 ps,   +2.8 ps from the stations

With the mean taken once (the first try of this run), lane 0 stood at
-32.2 ps and the estimator at -22.1 ps.

Figures (slow corner for setup; hold over both corners):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - tree
     - -39.6
     - +1.8
     - worst ``u_lane_3/scan_out_o`` to the top's ``scan_out_o``
   * - global route with repair
     - -72.0
     - +3.1
     - worst the top's ``scan_in_i`` to ``u_estimator/scan_in_i`` (8
       endpoints): the estimator's first flop of a chain lies far from
       its scan input pin
   * - final, extracted
     - -26.8
     - -3.1
     - 7,113 cells, utilisation 62.7%; setup on ``u_accum_station_0.
       skid_valid_q`` to ``accum_middle`` (2 endpoints); hold on
       ``u_reset.core_q`` to ``cfg_addr[6]``

Slew in the final report: ``u_lane_3/scan_in_i[0]`` 457.9 ps and
``scan_in_i[1]`` 359.8 ps against 310 ps in the flow, one more pin at
315.1 ps and the port gate enables ``_5051_*/ENA`` up to 313.7 ps.

Clock slew at TT (own query on the final database with the typical
libraries and the final SPEF): the port gates' registers fell from 87 to
91 ps to about 28 ps, but the builder's leaves of the station tree still
reach 77 to 109 ps (``clknet_3_*__leaf_clk_i_regs``, up to 18 clock pins
each), and ``net1155``, a repair buffer on the leaf that runs from the
reset registers at x = 287 um to the east stations, 126 ps. The cluster
settings did not change these leaves; a clock slew limit given to the
flow is the next step.

Routed ECO, first attempt: the final stage first ran the repair of
``flow/lib/eco.tcl``: on extracted parasitics it found 18 slew misses
(20 buffers) and 36 hold endpoints (32 buffers) and took 114 nets off,
but the incremental global route wrote guides for every net and the
router's first iteration ended at 278,820 violations; the stage was
stopped after 35 minutes and the final stage ran without it.

The picture ``runs/top_final.png`` is drawn from this GDS, which holds
the lanes' and the estimator's GDS. Its sign-off run is top_full_3.
