top-final-12: the top's clock branches through the channels
==========================================================

A trial of the top's tree, routed to its final stage: commit f7295ea's
flow with two changes to ``flow/top/clock.tcl`` (later commit 4b6c60a),
run on a copy of make_signoff_4's ``top/3_place.odb`` against release
1.0's partition views, at 4 threads in a build folder of its own, 22:01
to 23:24 UTC. The global-route stage also carried commit 9da884c's second
slew repair.

Why: in release 1.0's sign-off (top_full_7) the east port registers were
clocked at 731.5 ps at SS on average and the west ones at 657.8 ps,
against the port registers' mean of 681.5 ps, so port skew read 53.8 ps
and the east status inputs missed hold by 8.1 ps at FF. The tree stage
had put the two groups 3.3 ps apart. The east branch's six BUFx12
repeaters had been placed on the straight line from ``clk_i`` to the
east column, which crosses the estimator and lane 3; legalisation moved
four of them out, and in the final database one of its nets ran 181 um
(88.6 um on M4, 91.9 um on M5) and another 119 um, 13.4 um of it on M2.
The tree stage had balanced the branch on the unlegalised buffers.

Changes:

* Each branch runs from the port straight down to the channel between
  the lanes and the estimator (y = 110.9 um), along it, and then to its
  loads, and its repeaters stand at equal distances along that path. A
  repeater more than 2 um inside a partition stops the flow.
* The tree stage legalises before each timing update, so the balancing
  rounds see the buffers where they stay.

Result: the east branch's nets ran 84 to 85 um each. On the final
database with the flow's extraction, read by a script of our own (the
mean clock arrival at the port registers and at each group's registers):

.. list-table::
   :header-rows: 1

   * - figure at SS
     - make_signoff_4 (signoff's extraction)
     - top-final-12 (flow's extraction)
   * - port registers' mean
     - 681.5 ps
     - 652.7 ps
   * - east group (169 registers): mean, latest
     - 731.5, 735.3 ps
     - 685.4, 689.1 ps
   * - west group (142 registers): mean
     - 657.8 ps
     - 644.2 ps

At FF the east group stood 17.6 ps after the mean (456.2 against about
420 ps on make_signoff_4). The final stage read setup +2.8 ps and hold
-12.8 ps at FF, 8,391 cells. The hold miss is inside the top, from the
accumulation registers into ``u_accum_station_1``: the builder's leaf
``clkbuf_leaf_12_clk_i`` drives four clock gates from x = 393 to 581 um,
and its wire to that station's gate at x = 393 um cost 72.2 ps at FF
(51.6 ps on make_signoff_4, where the same path held +10.2 ps with more
hold buffers). Not signed off; the figures above were not compared with
signoff's extraction. The east group is still 33 ps after the mean at SS,
against the project's 30 ps; the part of that which the branch's leaf nets
on M2 and M3 cause was not separated.
