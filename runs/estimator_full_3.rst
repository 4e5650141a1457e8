estimator_full_3: the estimator in the first timed make signoff
===============================================================

Built in make_signoff_1 (commit 10abee4, empty build folder, 8 threads):
synthesis to the tree stage (estimator-cts-7: setup +0.3 ps, hold
-9.9 ps, 44,537 cells), global route with repair again (estimator-grt-8:
slew repair, one round of setup repair to -45.6 ps, then three rounds of
hold repair: hold -45.7, -16.1, -23.6 ps, and setup back at -97.4 ps),
detailed route clean at 0 violations in 1 h 38 min (estimator-route-4),
fill, GDS and views (estimator-final-3: setup -80.4 ps, hold -11.2 ps,
48,421 cells, utilisation 55.3%). Synthesis to views took 3 h 13 min.

``signoff run signoff/eq_estimator.toml --out build/signoff/eq_estimator
-j 4 --record`` (25 minutes) ended:

::

    SIGNOFF FAIL eq_estimator (not signed off): 23 passed; failed: routing; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - estimator_full_3
     - estimator_full_2
   * - routing
     - fail only on the stale pending row: the route is clean
     - one router violation
   * - slack
     - setup -80.4 ps at SS (235 endpoints, ``difference_shift_q[0]`` to
       ``step_q[375]``); hold -16.7 ps at FF (16 endpoints,
       ``scan_in_i[7]`` into the memories' write-data registers)
     - setup -133.2 ps, hold -92.2 ps
   * - clocks
     - port skew 68.7 ps at SS (4 of 1,228 port registers,
       ``core_lambda[1]`` early); clock slew 133.7 ps at TT on 6 pins
       (``lambda[4]``)
     - 63.4 ps; 134.0 ps on 6 pins
   * - electrical
     - slew over 320 ps on 13 pins (worst 463.9 ps, ``fanout1113/A``)
     - 214 pins, 6 capacitance
   * - ir, drc, power
     - IR 0.79% (VSS), 0.85% (VDD) against 1.0%; drc pass; 45.0 mW
     - 0.61%; pass; 45.0 mW

Read from the final database: the worst setup path launches at 495 ps
through the averager's gated branch and captures at 397 ps, and its data
passes ten buffers of the one ``difference_shift_q`` register that drives
all 26 shifters (the next pass gives each shifter its own copy).
``lambda[4]`` and five more registers hang on a second-level net of the
tree 72 um wide (the next pass splits such nets).
