estimator-tree-1: the estimator's register tree built region by region
======================================================================

The estimator's six memories stand 84 um tall on the north core edge and
block M1 to M4, so a clock net between two channels can only cross in
the 40 um band below them. Today's plan gives the tree builder all of
``clk_i`` at once, and its upper nets cross between channels. Their
routes run far longer than the placement estimate, so the tree loses its
balance through routing (estimator-grt-9, estimator-grt-10).

We built the tree region by region instead (``flow/estimator/clock.tcl``
on branch ``estimator-tree``) and compared it with today's plan on one
placed database.

* Regions: the channel of each memory pair, the open area east of the
  memories, and the section of the band below each of these, eight in
  all. The sinks of ``clk_i`` (registers and clock gate copies, after the
  gates are split by region as today) go to the region they stand in.
* Each region gets a BUFx16f root below its channel, at the band's top
  edge (y = 39.3 um) for a channel and 2 um above the trunk for a band
  section. The builder runs once from ``clk_i`` with the roots as its
  only loads. It follows buffers and gates, so it builds a tree under
  each root over that region's sinks alone and balances the gated
  branches inside it. Its own tree over the roots (9 buffers) is then
  removed.
* A trunk of BUFx16f repeaters at mid-band (y = 21.2 um) runs from
  ``clk_i`` to the middle of the band (x = 113.3 um) and branches west
  and east, with one repeater at each column that drives the column's
  two roots.
* BUFx4 chains ahead of the roots bring every region's mean register
  arrival to the latest one's at SS, in three rounds.
* Each memory's BUFx8 hangs on the latest ungated net of its own
  channel's subtree that leads the channel's register mean by at least
  60 ps at SS.

How it was measured
-------------------

All runs used the estimator's ``3_place.odb`` at 4,056 sites from the
main build (MD5 ``c71cc167``), copied to a build folder of this branch,
and 4 threads. Each tree went through ``flow/lib/cts.tcl`` with its
repair. ``tests/probes/clock_spread.tcl`` then read ``4_cts.odb`` once on
placement parasitics and once after ``global_route`` with route.tcl's
layer adjustments and ``estimate_parasitics -global_routing``, without
repair. It reports the register clock arrival at each corner (the
midpoint of early and late, from the sign-off command's clock-arrival procedures), the slot counter
(``u_core.slot_q``, 7 registers, ungated) against the store entries
(``u_core.g_store``, 1,819 registers behind the slot gates), the mean
arrival of the registers in each channel and band section, and the
clock nets with pins on both sides of a memory.

The runs are:

* estimator-tree-1A: today's ``clock.tcl`` (commit 4019bac).
* estimator-tree-1B: the first region tree, with the trunk reaching each
  column in turn from the west and in place before the builder ran.
* estimator-tree-1C: as 1B, with the builder's tree above the roots
  removed after it ran, and the memories on their own channel's
  subtree (commit 47a2f63, whose tree stage was run again and gave the
  same figures).
* estimator-tree-1D: as 1C, with the trunk fed to the middle of the band
  and branching there (commit c9b5e69).

Results
-------

Register clock arrival at SS, 7,250 registers, and timing over both
corners. Tree stage figures are after the tree stage's repair, on
placement parasitics. Global route figures are on global-route
parasitics without repair.

=====================================  ===============  ===============  ===============  ===============
figure                                 1A (one tree)    1B               1C               1D
=====================================  ===============  ===============  ===============  ===============
tree stage: min to max (ps)            329 to 392       520 to 579       347 to 410       338 to 414
tree stage: p5 to p95 (ps)             342 to 379       538 to 565       358 to 384       363 to 389
tree stage: mean (ps)                  359.9            551.1            371.7            374.8
global route: min to max (ps)          404 to 503       567 to 648       387 to 473       405 to 482
global route: p5 to p95 (ps)           424 to 486       580 to 633       403 to 449       424 to 457
global route: mean (ps)                449.5            612.0            425.8            439.7
area means at global route (ps)        427 to 478       not measured     407 to 443       426 to 452
growth by area, tree to route (ps)     71 to 124        not measured     35 to 66         57 to 70
slot_q less g_store, tree stage (ps)   +22.1            +5.0             +3.6             +2.0
slot_q less g_store, route (ps)        +36.1            -1.7             -4.0             -8.7
clock nets beside a memory both sides  7                not measured     0                0
setup, tree stage (ps)                 -6.5             -61.3            -16.3            -43.6
hold, tree stage (ps)                  -7.3             -1.0             +6.0             +5.0
cells after the tree stage             45,656           42,513           42,400           42,375
setup, global route (ps, endpoints)    -190.7 (368)     -266.9 (168)     -221.9 (191)     -212.4 (251)
hold, global route (ps, endpoints)     -84.0 (758)      -10.0 (33)       -8.2 (19)        -8.2 (26)
=====================================  ===============  ===============  ===============  ===============

The tree stage's setup and hold are the stage's own figures
(``4_cts_figures.txt``). Read again by the probe, 1A gave -8.0 ps setup
and 1C -23.4 ps, since the probe estimates parasitics on the saved
database once more. Area means are those of the registers in each
channel and band section, grouped by location, so they compare the
trees on equal terms. 1B's probe ran before the area and crossing
checks were added to it.

What changed and why
--------------------

Today's tree crosses the memories. Seven of its clock nets have pins on
both sides of a memory, among them the root nets:

::

    clock nets 1513, with pins on both sides of a memory 7
      clknet_0_clk_i around u_average.g_store\[3\].u_sram.u_macro
      clknet_1_1_0_clk_i_regs around u_average.g_store\[1\].u_sram.u_macro

From the tree stage to global route its registers grew later by 71 to
124 ps depending on where they stand, 124 ps in the first channel, and
hold at global route read -84.0 ps on 758 endpoints. The slot counter
drew 36 ps ahead of the store entries.

The region trees have no clock net beside a memory on both sides, and
the slot counter and the store entries stay within 9 ps of each other
through routing. Hold at global route is -8.2 ps on 19 to 26 endpoints,
before any repair.

In 1B the builder saw the trunk as part of the tree. It built a tree on
every trunk net and balanced the regions with up to 12 delay buffers in
a row, which took the mean arrival to 551 ps. Two channels hold only
gates, so their memories hung on the region root and were clocked
230 ps before the registers that write them:

::

    Clock core_clk
     683.01 source latency u_average.g_store[0].u_sram.write_i$_DFF_P_/CLK ^
    -451.09 target latency u_average.g_store[1].u_sram.u_macro/clk ^

1C removes the builder's tree above the roots and builds the trunk
afterwards, and the chains balance the regions:

::

    slow channel_1    mean  374.5 ps,  6 delay buffers
    slow band_3       mean  361.4 ps,  4 delay buffers
    slow channel_5    mean  381.0 ps,  3 delay buffers
    slow band_5       mean  370.9 ps,  1 delay buffers

With the trunk reaching each column from the west, the east regions grew
later through routing (35 ps at the west end of the band, 66 ps in the
east area). 1D feeds the trunk to the middle of the band, so the outer
columns lie on about 200 um of trunk and the inner ones on about 140 um.
Growth is then even (57 to 70 ps), and the area means at global route
differ by 27 ps, most of it the 20 ps left between the regions at the
tree stage, since one BUFx4 stage adds about 24 ps.

The worst setup at global route in 1C and 1D is a data path, not the
tree. ``sample_r[73]`` drives ``u_average.difference_q`` through an
INVx1 with 263 ps of delay on the routed wire, which the route stage's
electrical repair mends. In 1C the clock adds 94 ps to it, since the
launching register stands in a later region than the capturing one. At
the tree stage the worst setup in every region tree is ``accum_valid_i``
into the receiver's clock gate enables in the first channel. The port's budget is
counted from the mean register arrival, and those gates are clocked
128 ps (1C) and 140 ps (1D) before it, against 110 ps in today's tree.

Route stage with repair
-----------------------

1D then went through the route stage as estimator-tree-1E
(``ROUTE_STAGE=global flow/lib/route.tcl``, 4 threads, 22 min 35 s).
Global route had no overflow. Hold repair started at -10.2 ps on 706
endpoints, and two rounds with 715 and 231 hold buffers left it met:

::

    figure: hold_wns_round_1_ps -0.7
    figure: hold_wns_round_2_ps 8.4
    figure: setup_wns_ps -124.6
    figure: setup_tns_ps -1063.4

Setup repair began at -145.4 ps on 233 endpoints. The stage ended with
33 failing endpoints. 20 of them start at ``accum_valid_i`` or
``accum_i`` and end in the receiver, most at its clock gate enables in
the first channel, and the other 13 are within 10 ps:

::

    endpoints worst_ps path
            1   -124.6 accum_valid_i -> u_receiver.u_r_low_gate.u_cell_split_2
            1    -87.6 accum_valid_i -> u_receiver.u_sample_gate.u_cell_split_5
            2    -35.5 accum_i[*] -> u_receiver.r_low_q[*]$_DFF_P_
            8     -9.7 u_core.slot_q[*]$_SDFF_PN0_ -> u_core.g_store[*].g_entry.entry[*]$_DFF_P_
            2     -9.5 cfg_addr_i[*] -> u_regs.select_q[*]$_DFF_P_

Against estimator-grt-9 (today's tree at 4,056 sites, 8 threads), hold
goes from -26.6 to +8.4 ps and setup from -87.5 to -124.6 ps, and the
failing paths move from the slot counter and store entries to the
accumulation ports and the receiver's gates.

Failed or not measured
----------------------

* The builder given the region nets by name (``-clk_nets``) built no
  tree behind the clock gates (it found 14 clock nets against 291 from
  ``clk_i`` in 1A), so gated registers would have hung straight on the
  gates.
* Building one region at a time, with ``clk_i``'s net renamed to the
  region's name around each call, stopped in the second call of
  ``clock_tree_synthesis`` in one session (CTS-0065, normalized LUT
  values out of range). Each region was therefore not built in its own
  call.
* The memories' clock pins, once connected through the database, left
  the parasitics stale and ``insert_buffer`` stopped (EST-0104). The
  flow estimates parasitics again before each memory buffer.
* The regions are balanced at SS on the placement estimate only. At FF
  the region means of 1D spread over 219 to 231 ps.
* The route stage with its repair was run on 1D only (1E). It was not
  run on 1A, 1B or 1C in this record. No tree went to detailed routing
  or sign-off.
* The setup paths from the accumulation ports into the receiver's gate
  enables were not worked on. They fail at both stages in every region
  tree and need a fix of their own (the receiver's gates stand up to
  200 um from the ports and are clocked about 140 ps before the mean
  register arrival that the port budget counts from).
