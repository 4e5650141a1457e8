lane-8: a fanout limit for design repair
========================================

Design repair of the estimator's global placement spent about 14 minutes
before its first progress line, on ``scan_en_i`` with 7,729 loads. The
same repair on that database with ``set_max_fanout 32`` took 319 s, so the
flow now sets that limit before ``repair_design``. The limit is the flow's
own. The SDC sets no fanout limit, so sign-off does not judge one.

The limit costs buffers. In the lane it added about 500 cells:

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - cell area (um2)
     - utilisation
     - WNS (ps)
     - overflow
   * - lane-7
     - 20,336
     - 2,847.9
     - 52.6%
     - -1.8
     - 1
   * - lane-8
     - 20,843
     - 2,903.8
     - 53.1%
     - -2.6
     - 2

The 319 s figure comes from a session on a copy of the flow's repair
script, not from a make run.
