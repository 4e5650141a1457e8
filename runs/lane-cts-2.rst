lane-cts-1 to lane-cts-4: memory clock pins on the register tree
================================================================

The tree builder puts macro clock pins on a macro tree of their own, so
the flow detaches the eight memory clock pins of the lane (``clk`` of the
two pilot buffer memories, ``wclk`` and ``rclk`` of the three coefficient
memories) before ``clock_tree_synthesis`` and hangs them on the register
tree afterwards. All five memories have their clock pins at the north core
edge, 45 um or more above the nearest flop, so the question was where on
the register tree they hang.

In lane-cts-1 each pin joined the nearest leaf net. The leaf buffer then
drove a 60 to 80 um branch into a 25 fF pin, and the memory was clocked
about 100 ps after the flops that write it. Hold repair gave up at the
pilot buffer's write data:

::

    21   58.08   91.50   55.56  302.51 ^ clkbuf_leaf_2_clk_i_regs/Y (BUFx8_ASAP7_75t_L)
                175.37   72.96  375.47 ^ u_pilot_buffer.u_c_macro.u_macro/clk (fakeram7_64x256)

    final |  0 |  142 |  0 |  +4.1% | -51.160 | -6918.062 | u_pilot_buffer.u_c_macro.u_macro/wd_in[6]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Since lane-cts-2 each memory has its own clock buffer (BUFx8) beside its
clock pins, driven from the register tree a set number of levels above
the nearest leaf. At two levels (lane-cts-2) the memories still came
about 40 ps after the write registers at the fast corner, and hold repair
needed 3,378 buffers. lane-cts-3 hangs them on the root net of the
register tree (four levels up) and builds the tree from BUFx12 and
BUFx16f only. In sessions that stopped before repair, on the placement
of lane-cts-3 and with the builder's own buffer choice (BUFx24), the
level gave these mean latencies (ps):

.. list-table::
   :header-rows: 1

   * - memory buffer under
     - memories, fast
     - write registers (correlator gate), fast
     - memories, slow
   * - two levels above the leaf
     - 201.9
     - 180.9
     - 318.8
   * - three levels above the leaf
     - 187.9
     - 181.0
     - 294.9
   * - register tree root
     - 155.2
     - 181.0
     - 250.0

With BUFx12 and BUFx16f in place of BUFx24, the registers' latencies
spread over 45.1 ps at the slow corner instead of 57.2 ps, and their mean
fell from 292.6 to 267.8 ps (memories two levels above the leaf in
both).

At the root the memories are clocked ahead of the registers that write
them, which covers most of their 50 ps hold time. The read address of
the coefficient memories loses the same amount of setup (``bin`` to
``raddr_in``, -54 ps before repair), which setup repair recovered.

Of the 2,150 hold buffers left in the lane-cts-3 database, a count put 255 on
memory inputs and at least 647 on the input ports, whose minimum delay
of 0 ps counts from the mean clock arrival. Most of the rest sit on the
scan paths, which implement mode leaves free for hold repair.

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - memory clock
     - setup WNS (ps)
     - hold WNS (ps)
     - hold buffers
     - utilisation
   * - lane-cts-1
     - lane-8
     - leaf net
     - 1.3
     - -50.8
     - 142
     - 55.7%
   * - lane-cts-2
     - lane-8
     - two levels above the leaf
     - 0.6
     - 6.3
     - 3,378
     - 55.4%
   * - lane-cts-3
     - unrecorded, between lane-8 and lane-9
     - register tree root
     - 5.2
     - 7.4
     - 2,304
     - 55.0%
   * - lane-cts-4
     - lane-9
     - register tree root
     - 3.7
     - 8.2
     - 2,171
     - 55.1%
   * - lane-cts-5
     - lane-10
     - register tree root
     - 5.3
     - 5.3
     - 2,694
     - 55.5%

The front end changed the lane's placement three times during this work,
so only runs on the same placement compare like for like. All figures are the flow's own, at placement parasitics
with the memories' typical-only views, and are estimates.

Not settled here: the spread of the register latencies is about 57 ps at
the slow corner (lane-cts-3, 250.7 to 308.0 ps), and nine registers lie
more than 30 ps from the mean. Whether any of them is a port register
outside sign-off's limit is for the sign-off run to show.
