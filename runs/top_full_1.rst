top_full_1: the top's first full sign-off run
=============================================

``signoff run signoff/eq_top.toml --out build/signoff/eq_top -j 8`` on
top-final-2, with the lane's final views and GDS and the estimator's
tree-stage views, on commit dd22134. It took 26 minutes and ended:

::

    SIGNOFF FAIL eq_top (not signed off): 19 passed; failed: structure, crossings, power, ir, drc, lvs,
    slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

What failed, and why:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause and next step
   * - drc, lvs, power, ir, levels
     - error: ``there is no file build/estimator/6_final.gds``
     - the estimator has no GDS in this pass; they run once it has one
   * - record
     - error: no row for eq_top in ``runs/signoff.csv``
     - a run with ``--record`` writes it; not done on a run with errors
   * - structure
     - ``fft_align_o[14:12]`` constant
     - by definition (interface document, Status relay and alignment);
       listed under ``[[allow]]`` in commit 9914a11
   * - crossings
     - the shift-mode entry for ``rst_ni`` and ``ring_rst_ni`` matched
       nothing
     - the check searches the func mode only; entry dropped in commit
       d32b01d
   * - slack
     - setup -16.6 ps at SS (2 of 4,679 endpoints,
       ``u_accum_station_0.skid_valid_q`` to ``accum_middle[18]``); hold
       -10.2 ps at FF and -4.8 ps at TT (5 endpoints, ``cr_status_i[3]``
       to ``east_status[3]``)
     - a scripted ECO on the routed top: not written yet
   * - electrical
     - slew over 320 ps on 9 pins at SS, worst ``u_lane_3/scan_in_i[1]``
       424.7 ps and ``_5051_/ENA`` 346.3 ps
     - the same ECO (a buffer on the lane 3 scan input)
   * - clocks
     - clock slew at TT 120.1 ps against 60 ps on 213 of 1,400 clock pins
       (worst ``east_coef_valid``), in both modes; SS and FF pass
     - the limit is judged at TT only; leaf clock nets behind repair
       buffers (``wire1158``: 8 clock pins, 25 fF, 103.9 ps at SS) are
       too slow; the top's tree needs a slew target

Passed (19): lock, size, equiv, rtl, placement, design, mutants, bench,
grid, gatesim, coverage, parasitics, corners, constrained, exceptions,
sdc, routing, macros, goals. Figures from its ``report.json``: clock
latency 509.2 ps at SS, clock skew 100.8 ps, port skew 36.0 ps, setup
slack in shift mode +611.7 ps at SS, 135,459 um of wire.
