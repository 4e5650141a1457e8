top-grt-11: a fixed buffer beside lane 3's accumulation valid
=============================================================

The trial of top-grt-10 with the buffer on lane 3's valid alone (the data
bits unbuffered), leaves split at 30 um and slew repaired to a 25% margin
at global route, on the final views of lane-final-9 and estimator-final-5,
4 threads.

=============================  ====================  ====================
figure                         top-grt-8             top-grt-11
=============================  ====================  ====================
tree stage setup / hold        not recorded          -15.9 / +6.8 ps
global route setup             -73.0 ps              -75.0 ps
global route setup TNS         -357.3 ps             -4,528.3 ps
global route hold              +11.0 ps (1 round)    +2.4 ps (1 round)
cells                          8,343                 8,626
=============================  ====================  ====================

Lane 3's valid into the first station's gate copies, -36.8 ps after
extraction in top-final-9, is no longer on the list of failing paths at
global route. The worst paths are the implement mode's scan and test
inputs (-75.0 ps into the estimator's scan inputs, test_mode_i into the
ring node -72.9 ps, scan_en_i into 27 endpoints), which the sign-off modes
do not time this way. New against top-grt-8 are functional misses: the
reset synchroniser into the estimator's rst_ni (-39.4 ps) and lane 3's
(-25.2 ps), the first station's skid valid into its output registers
(-29.4 ps) and fft_bins_i into the west station (-15.2 ps, 73 endpoints).
The detailed route and final stage of this trial wait until the release
run's top has left its detailed route, so that two top routers never run
side by side.
