estimator-wide-1: an estimator core 11.7 um wider, stopped at global route
=========================================================================

The routed estimator filled 55.3% of its core (estimator_full_3) against
the floorplan's 52%, outside the targets check's band of 50 to 54%. This
build widened the core from 4,056 to 4,272 sites (die 232.8 um wide, the
extra width to the west; the top's north pins near the estimator now count
from its west edge) and ran from synthesis on 8 threads, beside the
supply-pin branch's own estimator build.

==========================  =================  =================
figure (tree stage)         estimator-cts-8    estimator-wide-1
==========================  =================  =================
core area                   27,202.8 um2       28,651.4 um2
utilisation                 54.5%              51.5%
setup at the tree stage     +0.6 ps            -15.5 ps
hold at the tree stage      +2.5 ps            +4.2 ps
setup after repair at GRT   -70.5 ps           -66.6 ps
hold after round 1 at GRT   -8.1 ps            -90.7 ps
==========================  =================  =================

Setup repair at global route ended near the narrow core's. The first hold
round left -90.7 ps (the narrow core -8.1 ps), on scan inputs into the
memories' write-data registers, which the wider core puts further from
the west pins. The build was stopped there, to give its cores to the
narrow estimator's detailed route. It stands on the branch
``estimator-wide`` and is not on main: the top of this pass is built on
the 4,056-site estimator.
