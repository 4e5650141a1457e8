top-grt-10: a fixed buffer beside each of lane 3's accumulation outputs
=======================================================================

A trial top on the final views of lane-final-9 and estimator-final-5, 4
threads, from synthesis to global route, with three changes against
top-final-9:

* a fixed BUFx4 in the east column beside each of lane 3's 145
  accumulation outputs (144 data bits and the valid), driving the net's
  loads, for the setup miss of lane 3's valid into the first station's
  gate copies (-36.8 ps, top_full_6) and the slew on the data bits' long
  nets (364.3 ps);
* register clock leaves wider than 30 um split (40 um before), for the
  commit counter's clock slew (60.6 ps at TT, top_full_6);
* slew repaired to a 25% margin at global route (10% before).

=============================  =====================
figure                         top-grt-10
=============================  =====================
tree stage setup / hold        -17.4 / -2.5 ps (scan inputs into lane 3; one west input)
leaves split at 30 um          10 leaves into 26 more copies
global route, before repair    setup -170.8 ps (ring crossing and ring node scan enables)
hold after round 1, 2          -17.9 ps, -79.7 ps
third round                    legalisation moved cells up to 24.6 um, HPWL +11%
result                         stopped: GRT-0116, global route ends with congestion
=============================  =====================

The buffers made the data bits' paths into the station's skid registers
short, so hold repair wanted buffers on them, and the east column, 5.6 um
of rows beside lane 3 that already holds the east station, the
coefficient station and the output buffers, had no room: each round's
legalisation pushed cells further, and the third left the global route
congested. The next trial (top-grt-11) buffers lane 3's valid alone.
