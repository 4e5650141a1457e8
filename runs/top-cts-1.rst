top-cts-1: the top's clock plan
===============================

The top holds the stations, the ring node and the commit sequencer
(1,400 flops) around five partition clock pins. Given the partitions as
sinks, the tree builder read the clock tree paths of their timing views and
balanced the stations against them with delay buffers at every leaf
(1,575 of them on the placement abstracts, whose clock tree paths are up to
1.9 ns). The plan now keeps the partition pins off the builder's tree, gives
each a branch of its own from the port, and balances the levels by chains.

Trials on one placed top (development views: the lane's final views, and
the estimator's from its tree on placement parasitics), tree only, no
repair. Register clock arrival of the stations, slow corner:

.. list-table::
   :header-rows: 1

   * - tree
     - min (ps)
     - p5 to p95 (ps)
     - mean (ps)
     - max (ps)
   * - BUFx12 and BUFx16f, as in the lane (A)
     - 364
     - 412 to 491
     - 455
     - 556
   * - A with gates split at 20 registers (B)
     - 293
     - 342 to 442
     - 396
     - 485
   * - B without the builder's insertion delay (C)
     - 316
     - 378 to 530
     - 479
     - 530
   * - B with a BUFx24 root and repeaters every 100 um (E)
     - 281
     - 360 to 436
     - 391
     - 444

E is in the flow. After it, each partition pin gets a branch of BUFx12
repeaters (one every 80 um), the station tree gets a chain of BUFx4 at its
root, and each branch gets BUFx4 stages next to the port, sized in two
rounds from the measured delay of one stage, so that every level's
registers meet the stations' mean. The partitions' registers are taken as
the arrival at the buffer that drives the pin plus the midpoint of the
view's shortest and longest clock tree path:

::

    slow: stations' mean arrival 536.1 ps
      u_lane_3/clk_i         pin  319.1 + view  214.1 =  533.1 ps,   -2.9 ps from the stations
      u_lane_0/clk_i         pin  333.9 + view  214.1 =  548.0 ps,  +11.9 ps from the stations
      u_estimator/clk_i      pin  186.0 + view  353.9 =  539.9 ps,   +3.8 ps from the stations
    fast: stations' mean arrival 351.0 ps
      u_lane_0/clk_i         pin  213.7 + view  146.8 =  360.5 ps,   +9.5 ps from the stations

The common arrival is about 540 ps at the slow corner: the estimator's
355 ps inside, plus 186 ps from the port to its pin.

The west station's registers then arrived 42 ps (slow) to 59 ps (fast)
after the stations' mean, and the east station's status registers 56 to
61 ps after it, where sign-off allows registers on port paths 30 ps or 5%
of the period. A script that moved lagging leaf buffers one level up the
tree and delayed leading ones (top-cts-2, not kept) did not converge: the
mean moved with every round, and after four rounds the west station lagged
by 77 ps. The port registers now leave the builder's tree as well: the
registers with paths from or to the FFT and carrier-recovery ports within
80 um of the west and east core edges (or the clock gate in front of them)
are clustered by location, at most 16 sinks behind a BUFx12 each, with a
BUFx16f at the group's centre on a branch of its own (top-cts-3):

::

    fast: stations' mean arrival 371.3 ps
      clkbuf_port_west/A     pin  336.0 + inside   44.1 =  380.1 ps,   +8.8 ps from the stations
      clkbuf_port_east/A     pin  297.8 + inside   71.5 =  369.3 ps,   -2.0 ps from the stations

.. list-table::
   :header-rows: 1

   * - registers, fast corner
     - top-cts-1, from the mean (ps)
     - top-cts-3, from the mean (ps)
   * - west station
     - +59
     - +12
   * - alignment output
     - +43
     - +17
   * - east status
     - +61
     - -20
   * - carrier-recovery data
     - -4
     - +19

Hold after the tree's repair went from -51.7 ps to +1.0 ps, with 1,073
hold buffers against 1,537. A few single valid registers of the middle
stations still sit 60 ps after the mean, and lane 0's registers 35 ps
before it at the slow corner. These trials used development views of the
partitions; the figures of the final views are in the top's own runs.
