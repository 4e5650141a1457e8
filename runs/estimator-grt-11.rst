estimator-grt-11: the estimator with its reset registered per unit
===================================================================

The estimator at 4,056 sites, built from synthesis on 10 threads with the
reset registered once per unit inside the estimator and the single
register tree of the previous pass (estimator-cts-10, then this run).

===========================  ====================  ====================
figure                       estimator-grt-9       estimator-grt-11
===========================  ====================  ====================
reset                        one net from rst_ni   one register a unit
tree stage setup / hold      +0.6 / +2.5 ps        -6.5 / -7.3 ps
global route overflow        0                     0 (24.5% of capacity)
setup after repair           -87.5 ps              -68.0 ps
setup TNS                    -19,660.7 ps          -1,727.1 ps
hold after three rounds      -26.6 ps              -17.3 ps
utilisation                  55.9%                 55.9%
===========================  ====================  ====================

The reset paths are gone from the worst list, and the total negative
slack fell to a tenth. What is left is the register tree: setup repair
ended at -101.8 ps on ``u_core.g_store`` entries before the hold rounds
moved it to -68.0 ps. The stage took 1 h 48 min, most of it in three
hold rounds on the averager's scan inputs, which ended at -13.4, -17.9
and -16.0 ps (-17.3 ps in the figures after the last reroute). The region-by-region
tree (estimator-tree-1) removes most of that skew and is merged for the
next build.

Detailed routing started at 00:32 and was still running when this pass
landed, so the estimator has no final database or sign-off run of this
pass.
