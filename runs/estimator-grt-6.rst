estimator-grt-6: tree on the extracted clock-wire figures, global route without repair
======================================================================================

The estimator was rebuilt from synthesis on commit 9910ee6's flow at 8
threads (the level's pinned count from this commit on). Its tree is now
built on the clock-wire figures that extraction gave the top (20 ohm and
0.09 fF per um, top-final-1) instead of the M5 estimate (0.17 fF per um).

Tree stage (``build/estimator/reports/4_cts_figures.txt``): setup
-41.7 ps, hold +3.4 ps, 46,664 cells, 9,331 hold buffers (11,286 in
estimator-cts-4), utilisation 54.5%, register latencies 291 to 422 ps at
SS (mean 351.5 ps).

Global route without repair (the estimator's route hack, unchanged):

::

    figure: setup_wns_ps -344.6
    figure: setup_tns_ps -44881.3
    figure: hold_wns_ps -550.2

So the new estimate did not change the picture of estimator-grt-5
(-403.9 / -474.3 ps). The cause was read this time, in a session on
``5_1_grt.odb`` with a new global route and its parasitics
(``estimate_parasitics -global_routing``), on the worst hold path
(``u_receiver.r_low_q[84]`` to ``sample_r[84]``):

::

    Fanout  Cap   Slew  Delay   Time  (slow, capture clock)
         4  41.6  32.6  112.5  410.6 ^ clkbuf_leaf_14_clk_i/Y
         1  37.4 599.7  310.9  721.5 ^ u_receiver.u_sample_gate.u_cell_split_4/GCLK
         2  12.5  40.0  162.6  884.1 ^ clkbuf_0_u_receiver.sample_clk_split_4/Y
        11  44.5  16.6   38.0  922.1 ^ clkbuf_1_1__f_u_receiver.sample_clk_split_4/Y
                 531.0  176.7 1098.8 ^ sample_r[84]$_DFF_P_/CLK

With placement parasitics the same gate output net carries 7.9 fF. Its
global route explains the difference: the net has two pins 57.3 um apart
(half perimeter) and 226.9 um of route guides. From the gate at
(39, 124) it runs south on M5 to y = 39, east on M4 to x = 80 and north
on M5 to the buffer at (76, 107). The memories stand 84 um tall on the
north edge and block M1 to M4 over them; M4 is the only horizontal layer
above M2 in a partition, so a net between two memory channels can only
cross in the band below the memories.

Over all 1,398 clock nets the guides add up to 59,136 um against 23,274
um of half perimeter. The global router takes leaf clock nets (those
that drive registers) as signal nets on M2 to M5; the worst of them run
6 to 8 times their half perimeter (``clknet_2_1__leaf_u_average.
result_clk_split_7``: 47.9 um, 380 um of guides). Signal nets over 10 um
have a median guide-to-half-perimeter ratio of 1.54 and a 90th
percentile of 3.28; clock nets 2.30 and 3.48. The setup misses have the
same cause: ``scan_en_i`` reaches a split gate's SE pin with 1,032 ps of
slew (-344.6 ps).

The gate splitting (flow/lib/clock_gates.tcl) halves a gate's registers
along the longer side of their box, and the tree builder clusters sinks
by distance; neither knows that the channels are walled off below the
top of the core. Neither the tree's nets nor the signal nets can be
short while registers of one gate or one bus stand in several channels.

Next steps (not run in this pass):

* split the clock gates per channel and the band below the memories,
  with a smaller sink-cluster diameter (experiments A and B below);
* keep registers out of the channels except those that face a memory's
  pins, so that buses do not cross from channel to channel.

Experiments at global route
---------------------------

Both ran on a copy of the flow, in a scratch build folder, from this
run's ``3_place.odb``, on 2 threads; neither is a flow run of its own.

A. Each clock gate's registers are grouped by the channel (between two
memory columns) or the band they stand in before they are halved, and
gates of 40 or fewer registers that span two regions split too; the tree
builder's sink clusters are held to 12 um
(``-sink_clustering_max_diameter 12``). Tree stage: setup -25.5 ps, hold
-20.3 ps, 45,322 cells, 251 gate copies, 7,885 hold buffers, latencies
294 to 451 ps at SS. Global route without repair:

::

    figure: setup_wns_ps -185.4
    figure: hold_wns_ps -77.3

against -344.6 ps and -550.2 ps here.

B. A's tree, with the repair at global route switched back on. Slew and
capacitance repair added 331 buffers on 175 nets, setup repair left
-84.7 ps (48 endpoints, worst ``scan_out_o[7]``), and hold repair found
1,757 endpoints and stayed at -53.0 ps (``u_core.g_store[31].g_entry.
entry_d[8]`` SI) after 2,723 buffers and about an hour; after
legalisation and a new global route the first round read -75.7 ps. It
was stopped in its second round. Hold repair at global route does not
converge on this tree either.

A is the estimator's clock plan from the commit after this record. The
detailed route of this run's global route ran as estimator-route-2.
