top-cts-4: a trial top on the 586.2 x 243.8 um die
==================================================

A trial of the new outline (the floorplan document, Outline of the
strip), built at 4 threads in a build folder of its own on the views of
lane-final-7 and early views of estimator-cts-9 (4,360 sites) written from
its tree stage. It ran through placement and the tree stage and was
stopped in global route. Its placement is drawn in ``runs/top_outline_trial.png``.

Floorplan. The die is 586.22 x 243.81 um (2.404:1, 142,928 um2), with
lane channels of 11.95 um. The first two floorplans failed the supply
check (PSM-0069): with the wider estimator, lane 2's scan pins also lie
under it, and six rows of channel repeaters did not fit the channel. Only
pins more than one repeater spacing east of the estimator's west edge now
get repeaters (lane 3's three).

Placement. The congestion estimate overflowed on 3 gcell edges, all in
the channel under the estimator (``3_place_congestion.rpt``: capacity 24,
usage 25). Setup was -26.3 ps and utilisation 62.7%. The picture shows the
fault that this trial found: the top's stations do not sit at the pins
they serve. The west station's 130 cells average (36, 180) um and the two
accumulation stations (48, 195) and (69, 189) um, in the north-west
region, where the previous floorplan packed them into the west column and
the channel under the estimator (``runs/top_place.png``, top-final-5). A
second global placement without routability mode put them in the same
place, so the cause lies elsewhere and is not yet found.

Tree stage. The first tree ended with the partitions 102 to 169 ps before
the stations at SS: the new port-budget code in the top's constraints ran
a loop variable ``corner`` at global scope, and the clock plan's balancing
then ran on the fast corner. With that code inside a proc, every branch
ended within 23 ps of the stations' mean (521.6 ps at SS):

::

    u_lane_3/clk_i     pin 335.0 + inside 203.7 = 538.7 ps, +17.1 ps from the stations
    u_estimator/clk_i  pin 188.2 + inside 336.0 = 524.2 ps,  +2.6 ps from the stations
    clkbuf_port_west/A pin 482.8 + inside  61.6 = 544.3 ps, +22.7 ps from the stations
    clkbuf_port_east/A pin 419.0 + inside 103.3 = 522.3 ps,  +0.7 ps from the stations

The reference register of the port budgets was 0.7 ps from the mean at
SS and 0.5 ps at FF after the tree. Setup was -452.1 ps, on lane 3's
accumulation output to the misplaced station through 400 ps of wire and a
chain of 30 buffers, and hold +8.4 ps.

Not run: detailed routing, sign-off. The top on the new outline is not
built to GDS in this pass.
