estimator_full_2: the estimator's second full sign-off run
==========================================================

``signoff run signoff/eq_estimator.toml --record -j 6`` on
estimator-final-2 (commit c1816df), in the build folder of that build.
It ended:

::

    SIGNOFF FAIL eq_estimator (not signed off): 23 passed; failed: routing, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``--record`` wrote the estimator's 16 figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - estimator_full_2
     - estimator_full_1
   * - routing
     - fail: the router's one violation, M4 spacing between
       ``u_average.g_store[3].u_sram.wdata_i[9]`` and the memory's
       obstruction at (99.22, 49.16) um (estimator-route-3)
     - pass
   * - slack
     - setup -133.2 ps at SS (469 of 15,357 endpoints), output setup
       -132.3 ps (``scan_out_o[7]``), hold -34.0 ps SS, -72.5 ps TT,
       -92.2 ps FF (605 endpoints, the write data into
       ``u_average.g_store[2]``'s memory pins)
     - setup -246.9 ps, hold -357.5 ps, pulse width -466.2 ps
   * - clocks
     - port skew 63.4 ps at SS against 50 ps (17 of 1,230 port registers);
       clock slew 134.0 ps at TT on 6 of 7,168 pins
     - port skew 248.7 ps, clock slew 945.2 ps on 240 pins
   * - electrical
     - slew over 320 ps on 214 pins at SS (worst 845.4 ps), capacitance
       over 46.08 fF on 6 pins (58.4 fF)
     - 446 and 2 pins
   * - drc
     - pass: 0 violations on 60 of 299 windows (1,089 s)
     - pass
   * - ir
     - pass: 0.61% (4.3 mV) against the partition's 1.0%
     - 0.87%
   * - power
     - 45.0 mW (TT, the workload run)
     - 44.8 mW

Pulse width no longer fails. Passed (23) among them structure, drc, lvs,
ir, power, bench, gatesim, coverage (lines 99.3%, branches 98.1%) and
mutants (100% of all, 85% of control). Figures from its ``report.json``:
clock skew 123.8 ps, mean clock arrival 401.4 ps at SS, 382,042 um of
wire, 45,662 cells, utilisation 54.4%.

What stays open, each with its cause: no repair ran after the tree (the
estimator's no-repair hook at global route), which leaves the slew and
capacitance misses and the hold misses at the memories' pins;
experiment D in estimator-grt-7 shows that repair there now converges.
The scan chains end far from their ports on the west edge
(``scan_out_o[7]``). The average unit's ``difference_shift_q`` to
``step_q`` paths miss setup by up to 133.2 ps.
