top_full_6: sign-off of the top on the new die
==============================================

``signoff run signoff/eq_top.toml -j 8 --record`` on top-final-9 with the
views and GDS of lane-final-9 and estimator-final-5, 42 minutes:

::

    SIGNOFF FAIL eq_top (not signed off): 23 passed; failed: gatesim, macros, electrical;
    open: slack, clocks, levels

=============================  ====================  ====================
figure                         top_full_5            top_full_6
=============================  ====================  ====================
die                            560.2 x 243.8 um      586.2 x 243.8 um
die aspect (goals)             2.30:1                2.404:1, pass
setup at SS                    -15.8 ps              -36.8 ps (4)
hold at FF                     +3.8 ps               +7.7 ps
port skew at SS                59.6 ps               40.4 ps
clock slew at TT               33.9 ps               60.6 ps (4 pins)
worst slew at SS               305.3 ps              364.3 ps (6 pins)
IR drop                        1.65% / 1.78%         1.87%
power, whole die (TT)          222.6 mW              223.7 mW
=============================  ====================  ====================

* goals: the outline passes (die aspect 2.404, area 142,927 um2).
* slack: lane 3's accumulation valid into the first station's gate
  copies (top-final-9 gives the path). Hold passes at every corner.
* clocks: port skew passes at 40.4 ps. Four clock pins of the commit
  counter reach 60.6 ps of slew at TT against 60 ps.
* electrical: six pins over 320 ps at SS on the nets from lane 3's
  accumulation pins to the first station (worst ``_3769_/A2`` at
  364.3 ps).
* macros: the estimator's final LEF differs from the one in the layout in
  11 obstructions (implant layers and the routing layers' boxes), with
  equal pins, because the top was placed and routed on the estimator's
  views from global route.
* gatesim: every final run stopped on an estimator protocol check that
  armed on a random first state. The check was fixed and the runs pass
  (top_gatesim_1).
* levels: the estimator's run is open, and the estimator's RTL changed
  (the check fix) after the lane's and estimator's runs.

Each open item stands in ``signoff/pending`` with its figure.
