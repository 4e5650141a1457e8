estimator-grt-13: the slot counter on an earlier clock branch
=============================================================

A trial on estimator-final-5's placement (its ``3_place.odb``), 4 threads,
through the tree stage and global route, with three changes:

* the slot counter's seven registers hang on the latest ungated net of
  the region tree that leads their own arrival by at least 80 ps at SS,
  through a BUFx8 of their own (useful skew for the slot decode into the
  store entries, -57.8 ps in estimator_full_5);
* memories lead their region's registers by 70 ps (60 before), for the
  write-data hold miss of estimator_full_5 (-5.2 ps at FF);
* slew repaired to a 25% margin at global route (10% before).

=============================  ====================  ====================
figure                         estimator-grt-12      estimator-grt-13
=============================  ====================  ====================
tree stage setup / hold        not recorded          +3.0 / -0.7 ps
slot counter clock, tree stage about 410 to 433 ps   358 ps
slot counter clock, global rt  not recorded          470 ps
global route setup             -28.4 ps (167 ends)   -28.4 ps (96 ends)
global route setup TNS         -2,068.6 ps           -1,483.9 ps
global route hold              +0.7 ps               +4.3 ps (after 2 rounds)
utilisation                    54.2%                 54.3%
=============================  ====================  ====================

The lead held at the tree stage and was lost in routing: the registers'
old leaf was in the sixth channel's region, so the new branch was taken
from that region's tree, while the registers stand in another region. Its
net then ran around the memories, like the nets that the region tree was
built to avoid, and grew 112 ps between the tree stage and global route.
The flow now takes the net from the region where the registers stand
(estimator-grt-14). The other setup groups at global route: accum_valid_i
into the receiver's gate copies (-20.3 ps), a memory's read data into the
store entries (-15.2 ps) and core_busy into the smoother's sums
(-15.2 ps).
