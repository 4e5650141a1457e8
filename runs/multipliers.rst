Multiplier count from the first synthesis
=========================================

``eq_pkg::MULTIPLIERS`` may be set from 2 to 6 and is set once, from the
first synthesis of every level, so that the total of four lanes, the
estimator and the top's own logic comes nearest to 118,000 cells.

Each count is the yosys ``stat`` total of the level's ``1_synth.v``
(``make synth-LEVEL``, slow-corner libraries, before scan swap, buffering
and repair) on commit 7bd2c7e. The estimator was synthesised three times
from the same RTL with only the package's ``MULTIPLIERS`` changed, in
scratch build folders (``make synth-estimator BUILD=build/msweep/mN``).

.. list-table::
   :header-rows: 1

   * - level
     - cells
   * - ``eq_lane``
     - 19,298
   * - ``eq_top``, own logic
     - 3,769
   * - ``eq_estimator`` at 2 multipliers
     - 34,644
   * - ``eq_estimator`` at 3 multipliers
     - 40,672
   * - ``eq_estimator`` at 4 multipliers
     - 44,132

.. list-table::
   :header-rows: 1

   * - multipliers
     - total cells
     - against 118,000
   * - 2
     - 115,605
     - -2,395
   * - 3
     - 121,633
     - +3,633
   * - 4
     - 125,093
     - +7,093

We set ``MULTIPLIERS`` to 2. Counts at 5 and 6 multipliers were not
synthesised, because the total only grows with the bank.

At 2 multipliers the bank starts a bin pair every 69 cycles. The
workload run of the bench (``signoff run signoff/eq_top.toml --only
lock,design,bench``, commit 7bd2c7e) measured a full refresh of 18,570
cycles, so ``refresh_cycles`` times ``multipliers`` is 37,140 against the
bound of 42,000. At 4 multipliers the same run had measured 10,186 cycles
(40,744) on commit 2608ac0.
