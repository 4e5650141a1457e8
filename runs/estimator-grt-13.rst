estimator-grt-13 and -14: the slot counter on an earlier clock branch
=====================================================================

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

The lead held at the tree stage and was lost in routing: the counter's
new branch, from the channel_6 region's leaf net (clkbuf_leaf_0, behind
two of the tree builder's delay buffers), read 470 ps at global route,
later than the store entries it feeds, and grew 112 ps from the tree stage
against about 25 ps for the entries. The cause was not found. The other
setup groups at global route: accum_valid_i into the receiver's gate
copies (-20.3 ps), a memory's read data into the store entries (-15.2 ps)
and core_busy into the smoother's sums (-15.2 ps).

estimator-grt-14 repeated the run on the committed flow (the net now
chosen from the region where the registers stand, which is the same
channel_6 here, and the slew margin given to the shared route script
instead of a wrapper). Its tree stage was the same (+3.0 / -0.7 ps), and
its global route read setup -23.1 ps (TNS -421.3 ps) and hold +3.6 ps.
The groups: a memory's read data into the store entries -23.1 ps (6
endpoints), accum_valid_i into the receiver's gate copies -17.1 ps, the
slot counter into the store entries -16.3 ps (37 endpoints, 167 in
estimator-grt-12), cfg_addr_i into the register select -9.4 ps. The slot
counter's branch again read 470 ps at global route. The two flows differ
only in how the slew margin reached the repair, and their global routes
already in the first slew repair (356 against 355 violations found); the
5 ps between their WNS is read as the spread of such a small difference,
not as a gain of either.
