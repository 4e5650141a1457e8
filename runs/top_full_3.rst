top_full_3: the top's third full sign-off run
=============================================

``signoff run signoff/eq_top.toml --record -j 6`` on top-final-3
(commit c1816df's configuration). The top was built on the estimator's
tree-stage views of its new build (estimator-cts-6), while
build/estimator held estimator-final-1's GDS and sign-off report; the
estimator's new final build (estimator-final-2) came while this run
went. 37 minutes; it ended:

::

    SIGNOFF FAIL eq_top (not signed off): 23 passed; failed: ir, drc, slack, clocks,
    electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

``--record`` wrote the top's 18 figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - top_full_3
     - top_full_2
   * - lvs
     - pass (the partitions are now drawn in the top's GDS)
     - fail: partitions empty
   * - macros
     - pass
     - fail: the estimator's LEF differed
   * - ir
     - error: the feed points stood on the other net's straps (the
       generator had VDD west; pdngen puts VSS west). Run again with the
       generator fixed (``signoff run signoff/eq_top.toml --only ir
       --out build/signoff/eq_top_ir``, 20 minutes): fail, 11.8% on VSS
       (82.7 mV at lane 3) and 11.6% on VDD (81.3 mV at lane 2) against
       2.0%
     - error: feed points on the straps' edges
   * - drc
     - fail: 28 markers of M4.S.2 (M4 spacing 40 nm) at (114.0, 74.6) to
       (114.1, 76.9) um, inside lane 0's outline; M6.W.2 and V7.M7.EN.1
       are gone (285 of 1,425 windows)
     - fail: M6.W.2 (522) and V7.M7.EN.1 (37)
   * - slack
     - setup -26.8 ps at SS (2 endpoints), hold -6.8 ps at FF (9
       endpoints, ``cr_status_i`` to ``east_status``)
     - setup -16.6 ps, output setup -108.3 ps, hold -157.8 ps into the
       estimator
   * - clocks
     - clock slew 126.0 ps at TT on 53 of 1,400 pins; port skew 41.4 ps
       passes
     - 120.1 ps on 213 pins
   * - electrical
     - slew on ``u_lane_3/scan_in_i[0]`` 457.9 ps and ``[1]`` 359.8 ps at
       SS
     - 9 pins, worst 424.7 ps
   * - levels
     - fail: the estimator's report said FAIL
     - fail

Passed (23) among them lvs, macros, grid, routing, power (221.7 mW for
the whole die, each estimator counted with estimator_full_1's 44.83 mW),
crossings, bench, gatesim, coverage (lines 99.6%, branches 98.8%) and
mutants (93.3% of all, 95% of control).

The IR map of the rerun (``build/signoff/eq_top_ir/ir/VDD.voltage.csv``,
own summary by 40 x 20 um tiles) puts the drop in the lanes: 27 to 53 mV
at their south edge and in the middle band up to 81 mV, against 0.3 to
21 mV in the top's own rows. Each lane takes its supply from 120 stacks
per net from the M8 straps to its M5 pins, each of four rows of cuts
since this pass; the lane alone drops 0.74% fed at its M5 pins
(lane_full_5). Where the 75 mV go between the bumps and the lanes' pins
is not traced yet.
