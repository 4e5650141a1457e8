estimator-2: the memory wall
============================

estimator-2 kept the first outline's height (94 um core) and widened the
core to 326 um for the new RTL. Placement finished, and the global route
overflowed on 42,244 gcell edges, nearly all of them on the horizontal
layers:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              616997        270341           43.82%             6 /  0 / 28561
    M3              816294        299483           36.69%             1 /  5 / 136
    M4              633733        157983           24.93%             4 /  0 / 13537
    M5              599129         47284            7.89%             0 /  2 / 10
    Total          2666153        775091           29.07%            11 /  7 / 42244

The six memories are 84 um tall in a 94 um core and block M2 and M4, the
only horizontal layers of a partition, over the west 190 um. Everything
between the memory channels, the register bus on the west edge and the
multiplier bank in the east has to pass a 10 um band below them. A
partition may not use M6, and turning the memories would leave their M4
supply bars parallel to the M5 straps.

estimator-3 therefore has a 124 um core (460 rows) and 247 um of width, so
a 40 um band runs below the memories. The die grows from 224 to 244 um in
height (2.3:1), and the estimator moves east to x = 301.7 um.

.. list-table::
   :header-rows: 1

   * - run
     - core (um)
     - overflow
     - WNS (ps)
     - TNS (ps)
   * - estimator-2
     - 326.2 x 94.0
     - 42,244
     - -286.3
     - -330,446.6
   * - estimator-3
     - 246.7 x 124.2
     - 4,020
     - -240.0
     - -250.6

In estimator-3 only one path misses by more than 7 ps: ``rst_ni`` to
``accum_ready_o`` through one AND gate, which the RTL must register. The
remaining overflow lies in the memory channels and in the 10 um column
west of the first memory, so estimator-4 puts that memory on the west core
edge and widens the channels from 20 to 24 um. Once ``MULTIPLIERS`` was
set to 2, estimator-7 kept the height and narrowed the core to 219 um.

The run's make step failed after the figures were written, because the
flow's repair script was edited while the run read it, and make removed
the database. The figures above come from the run's own report.
