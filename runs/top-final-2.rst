top-final-2: the top on the new clock-wire estimate
===================================================

``make final-top ABSTRACTS_top=`` on commit 9910ee6 at 4 threads, on the
lane's final views (lane-final-3) and on the estimator's views from its
tree stage (``make abstract-estimator ABSTRACT_SOURCE=4_cts``, estimator-
cts-5). The top's clock plan estimates clock wires at the extracted 20
ohm and 0.09 fF per um (commit b3f8100), which top-final-1 had shown.

It took 1 h 23 min from floorplan to GDS: the tree 1 minute, global route
with repair 8 minutes, detailed route 61 minutes (clean after its last
iteration, peak 17.1 GB), fill and GDS 6 minutes.

Levels at the tree stage (``build/top/reports/4_cts_partitions.txt``),
against the stations' mean arrival of 482.3 ps at SS:

::

    u_lane_3/clk_i         pin  282.4 + inside  195.6 =  477.9 ps,   -4.4 ps from the stations
    u_lane_2/clk_i         pin  312.8 + inside  195.6 =  508.4 ps,  +26.0 ps from the stations
    u_lane_1/clk_i         pin  283.1 + inside  195.6 =  478.6 ps,   -3.7 ps from the stations
    u_lane_0/clk_i         pin  254.4 + inside  195.6 =  450.0 ps,  -32.4 ps from the stations
    u_estimator/clk_i      pin  139.6 + inside  332.9 =  472.5 ps,   -9.8 ps from the stations
    clkbuf_port_west/A     pin  435.1 + inside   64.2 =  499.4 ps,  +17.0 ps from the stations
    clkbuf_port_east/A     pin  369.5 + inside  116.8 =  486.3 ps,   +4.0 ps from the stations

The flow's final report (``6_final_figures.txt``, extracted parasitics):
setup -16.6 ps (2 endpoints, ``u_accum_station_0.skid_valid_q`` to
``accum_middle``), hold +0.6 ps, 7,198 cells, utilisation 62.7%, 0 router
violations. top-final-1 had -44.4 ps and -8.5 ps on the old estimate;
the west station's input paths now meet.

``make targets-final-top``: 10 passed, 0 failed (23 chains, 1,400 flops,
none over 1,200, each on one clock).

The picture ``runs/top_final.png`` is drawn from the top's GDS with the
lanes' GDS read in (``flow/lib/gds_image.py``); the estimator has no GDS
in this pass, so its place at the north-east is empty.
