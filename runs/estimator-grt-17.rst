estimator-grt-17: the memories' clock lead at 140 ps
====================================================

A trial at global route on release 1.0's estimator placement: the tree and
global-route stages of commit f7295ea's flow run on a copy of
make_signoff_4's ``estimator/3_place.odb``, at the estimator's pinned 10
threads, in a build folder of its own, 20:36 to 21:21 UTC, with one
change: ``attach_memories_by_region`` takes a lead of 140 ps in place of
60 ps (``flow/estimator/clock.tcl``, its last call).

Why: on make_signoff_3's global route (estimator-grt-15) the worst path
launched from ``u_average.g_store[1]``, whose clock arrived at 507.1 ps at
SS, 78 ps after the capturing gated leaf of
``u_core.g_store[19].g_entry.entry_d[16]`` (429.4 ps). At the tree stage
the memory had been hung 86 ps before its channel's mean (232.4 against
318.5 ps, before the region chains), so its branch lost about 160 ps of
lead to the registers between the tree's estimate and global route. A
lead of 140 ps moves the memories up their channel's ungated subtree.

Result, against estimator-grt-16 (make_signoff_4 at global route, lead 60):

.. list-table::
   :header-rows: 1

   * - figure
     - estimator-grt-16
     - estimator-grt-17
   * - memory's net at the tree stage (g_store[0], [1])
     - delaynet_80_core_clk, 232.4 ps
     - clknet_region_channel_1, 156.5 ps
   * - tree stage: setup, hold, cells
     - +1.4 ps, -4.6 ps, 42,989
     - -0.6 ps, +1.9 ps, 41,702
   * - global route: setup WNS
     - -195.7 ps
     - -93.4 ps
   * - global route: setup TNS
     - -2,783.2 ps
     - -6,146.3 ps
   * - global route: hold WNS
     - -1.0 ps
     - +4.3 ps (one repair round)
   * - cells, utilisation
     - 44,798, 54.3%
     - 43,058, 53.8%

The worst path is the same memory read path: ``g_store[1]`` is now clocked
at 388.9 ps and the capturing leaf at 411.4 ps, and its slack rose by 102
ps. The store entries' path from the slot counter
(``u_core.slot_q[*]`` to ``u_core.g_store[*].g_entry.entry[*]``) now
limits TNS: 200 endpoints, worst -56.6 ps (-39.5 ps in estimator-grt-16).
The memories' inputs needed about 1,700 fewer cells (hold buffers), which
brings the utilisation under the targets band's 54%.

What this shows: the memory lead moves the read path by about as much as
the memory's clock moves, and costs the write side nothing that global
route shows; the carry chain's placement (the other half of the miss) is
unchanged. Not routed, and not in the flow: the change is committed with
this record and taken out again, so that ``make`` builds release 1.0's
flow.
