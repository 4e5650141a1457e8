estimator-grt-10: the estimator at 52% stalls in hold repair
============================================================

The estimator was built from synthesis on 10 threads with a core of 4,360
sites (235.44 um), which the floorplan document derives for 52% on
estimator-final-4's cell area, and with its reset registered once per
unit inside the estimator. The tree stage (estimator-cts-9) ended at
50.6% with setup -29.7 ps and hold -2.0 ps, the reset paths gone from
its worst list. Its skew report already spread the register clock over
300 to 420 ps at SS:

::

    Clock core_clk
     310.41 source latency sample_addr[1]$_DFF_P_/CLK ^
    -410.51 target latency u_core.g_store[42].g_entry.entry[14]$_DFF_P_/CLK ^
    -145.06 hold skew

Global route had no overflow (22.9% of capacity used). On its parasitics
setup read -199.5 ps on 370 endpoints before repair and -92.8 ps after
(``u_core.g_store`` entries again), and hold -145.9 ps on 2,695
endpoints, most of them scan inputs of ``u_average.difference_q``. The
hold repair ran for 40 minutes and 370 iterations with its worst stuck at
-129.7 ps, single-threaded, and was stopped.

========================  ====================  ====================  ======================
figure                    estimator-grt-9       estimator-wide-1      estimator-grt-10
========================  ====================  ====================  ======================
core                      4,056 sites           4,272 sites           4,360 sites
utilisation, tree stage   54.5%                 51.5%                 50.6%
setup after repair        -87.5 ps              -66.6 ps              -92.8 ps
worst hold                -26.6 ps (final)      -90.7 ps (round 1)    -145.9 ps (stalled)
========================  ====================  ====================  ======================

The wider the core, the further the register tree spreads and the more
its routed nets outgrow their estimate. We go back to 4,056 sites for
this pass (estimator-final-5) and leave the utilisation target open until
the tree is built region by region, with the ungated and gated branches
balanced by construction.
