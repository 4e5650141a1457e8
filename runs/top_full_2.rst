top_full_2: the top's sign-off run with the routed estimator
============================================================

``signoff run signoff/eq_top.toml --out build/signoff/eq_top -j 5`` on
top-final-2, now with the estimator's final GDS and views
(estimator-final-1) and the configuration fixes of commits 9914a11 and
d32b01d (constant alignment bits, shift-mode reset entry). The top itself
is unchanged: it was built and balanced on the estimator's tree-stage
views.

It had no verdict when this pass ended: its drc check (KLayout on the
top's GDS with the partitions read in) was still running after 40
minutes, and levels and record come after it. The session's stop ends
the run. What its log showed by then:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - structure, crossings
     - pass (both failed in top_full_1 on the configuration)
   * - lvs
     - "eq_lane is not drawn as in its library, eq_estimator is not drawn
       as in its library": the top's GDS holds the partitions as empty
       cells (``gds_allow_empty`` in the top's setup), which does not
       match their GDS; not traced further
   * - slack
     - setup -16.6 ps (as top_full_1); hold -157.8 ps at SS on 19
       endpoints of the accumulation bus into the estimator
       (``accum_north[35]`` to ``u_estimator/accum_i[35]``); output setup
       -108.3 ps from ``u_estimator/scan_out_o[7]``: the routed
       estimator's views against a top balanced on its tree-stage views
   * - electrical
     - as top_full_1 (9 pins over 320 ps, worst ``u_lane_3/scan_in_i[1]``)
   * - clocks
     - as top_full_1 (clock slew 120.1 ps at TT on 213 of 1,400 pins)
   * - ir
     - error: "power.sources: ['M9', 64.098, 15.905] lies on no wire of
       VSS" and the same for VDD: the committed bump map's feed points
       are not on the top's M9 straps; not traced further
   * - macros
     - ``lef/eq_estimator``: 11 differences from the LEF that the layout
       was made with (obstructions on the threshold-voltage layers and 6
       more): the top was laid out on the tree-stage LEF
   * - drc, levels, record
     - not finished when the pass ended
   * - power, grid, placement, design, bench, gatesim, coverage, mutants,
       parasitics, corners, constrained, exceptions, sdc, routing, lock,
       size, equiv, rtl
     - pass
