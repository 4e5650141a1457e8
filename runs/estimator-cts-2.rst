estimator-cts-2: a clock plan of the estimator's own
====================================================

The lane's clock plan failed on the estimator (estimator-grt-1): register
latencies that spread over 157 ps on placement parasitics spread over
292 ps once globally routed, and hold repair did not converge. We built
the tree several ways on the same placed database (estimator-8 on commit
b9a32b6), without repair, and routed each globally with the flow's layer
adjustments. The table gives register clock arrival at the slow corner
(midway between early and late, registers only, as the port budgets count
it) and the hold figures before any repair.

.. list-table::
   :header-rows: 1

   * - tree
     - placement, p5 to p95 (ps)
     - global route, p5 to p95 (ps)
     - global route, max (ps)
     - registers over 30 ps from the mean
     - hold TNS at global route (ns)
   * - lane plan (A)
     - 374 to 432
     - 412 to 557
     - 661
     - 3,172
     - -198.6
   * - A with ``-balance_levels -obstruction_aware`` (B)
     - 374 to 432
     - 412 to 557
     - 661
     - 3,172
     - -198.6
   * - gates split at 40 registers (C)
     - 366 to 415
     - 399 to 489
     - 694
     - 1,628
     - -98.4
   * - C with leaf clusters of 12 within 20 um (E)
     - 366 to 418
     - 399 to 545
     - 636
     - 2,106
     - -148.1
   * - leaf clusters of 12 within 20 um, no split (G)
     - 370 to 432
     - 429 to 609
     - 723
     - 4,337
     - -228.1
   * - C with memory buffers two levels above the leaf (I)
     - 366 to 417
     - 393 to 475
     - 545
     - 1,140
     - -105.0

Two causes stood out in the routed clock paths (a session on C):

* The builder treats each clock gate as a sink with its own subtree and
  puts a chain of eight delay buffers (about 190 ps) ahead of the register
  tree to match the deepest gated subtrees, which spanned the whole
  channel area (up to 533 registers behind one gate). Each gated branch
  and the long chain then change differently once routed.
* The memory clock buffers hung on the root net of the register tree, as
  in the lane. In the estimator their pins stand at the top of the memory
  channels, and only M5 may cross the memories, so that net's routed
  length was about three times its half perimeter: its load went from
  39 fF on placement parasitics to 103 fF, and every register behind it
  arrived 40 to 60 ps later.

::

    placement:     39.36   32.16   21.65 1236.67 ^ clkbuf_regs_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
    global route: 102.52   39.74   28.88 1249.12 ^ clkbuf_regs_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
    clk_i_regs hpwl 197.154 sinks 8 guides M4 284 M5 351

The estimator's clock script now splits every gate with more than 40
registers into copies placed at the centre of each group (166 copies),
repairs the enables' fan-out, and hangs each memory's clock buffer two
levels above its nearest leaf (variant I). Smaller leaf clusters made
routed latency worse, and the builder's ``-balance_levels`` and
``-obstruction_aware`` changed nothing here.

Not measured here: setup, since the split gates' enables were left
unbuffered in these trials (-600 ps on them), and the full flow's repair.
