Castlegate-EQ floorplan
=======================

The die is a strip of 586.2 x 243.8 um between the FFT on the west and
carrier recovery on the east. The four lanes stand in a row along the south
edge, subcarrier 0 at the west, each lane 132.6 x 104.8 um. The estimator,
221.2 x 126.4 um, sits above lane 3 and part of lane 2, with its south-east
corner over lane 3's east edge, where the accumulation and coefficient
buses end. The top's own logic takes the north-west region above lanes 0
to 2, a 7.9 um column west of lane 0 (the west station) and a 7.6 um column
east of lane 3 (the east station and the stations between lane 3 and the
estimator).

Every figure below names the run in ``runs/runs.csv`` that produced it.
Placed figures come from the flow's own report at the end of ``make
place-LEVEL``: slow corner, ideal clocks, placement parasitics, and the
derates and uncertainty of the SDC. The memories have only a typical
timing view, so every figure that involves a memory pin is an estimate.

Outlines
--------

Utilisation is standard cells, taps and macros over the core area. The
specification asks for 54% in the lanes and 52% in the estimator on the
finished layout. Placement is the last stage we run, so we add 8% of the
placed cell area for the clock tree and hold repair, the low end of what
this kit showed from a scan netlist to routing on a block that meets
timing.

.. list-table::
   :header-rows: 1

   * - figure
     - lane (lane-11)
     - estimator (estimator-8)
   * - cells after synthesis
     - 19,217
     - 35,337
   * - flops
     - 2,657
     - 7,168
   * - cell area after synthesis
     - 2,488 um2
     - 5,048 um2
   * - cell area after scan and placement repair
     - 2,918 um2
     - 5,878 um2
   * - growth from synthesis to placement
     - 17.3%
     - 16.4%
   * - projected cell area with tree and hold repair (+8%)
     - 3,151 um2
     - 6,348 um2
   * - taps and end caps
     - 56 um2
     - 99 um2
   * - macros
     - 3,955 um2 (2 x 64x256, 3 x 128x64)
     - 7,725 um2 (5 x 256x128, 1 x 256x64)
   * - core area needed at the target
     - 13,260 um2 at 54%
     - 27,250 um2 at 52%
   * - core chosen
     - 127.01 x 102.60 um = 13,031 um2
     - 219.02 x 124.20 um = 27,203 um2
   * - utilisation after placement
     - 53.2%
     - 50.4%
   * - projected final utilisation
     - 55.0%
     - 52.1%

Both cores are whole sites (0.054 um) and rows (0.27 um) with a margin of
1.08 um to the die edge. The row count is a multiple of eight plus four,
so the core's north edge lies on the 0.048 um M4 track pitch and the
memories flush with it have every pin on a track. The estimator's site
count is a multiple of eight, so its die width, and with it its origin at
the top, is a multiple of 0.144 um.

The lane's height follows from the die and its width from the area. The
estimator's height is set by its 84 um memories and by the band below
them. The memories block both horizontal layers of a partition, so every
route between their channels and the rest of the estimator runs below
them. A 94 um core left a 10 um band and its global route overflowed on
42,244 gcell edges (estimator-2). A 124 um core leaves 40 um and
overflowed on 4,020 (estimator-3). The width then carries the area.

Outline of the strip
--------------------

The specification's outline is 2.4 to 2.6:1, width over height, and at
most 145,000 um2. The height is fixed by the partitions stacked at the
lanes' end of the die:

.. list-table::
   :header-rows: 1

   * - part
     - height (um)
   * - top core margin, south and north
     - 2 x 2.16
   * - lane die (380 rows and its margins)
     - 104.76
   * - channel below the estimator
     - 7.99
   * - estimator die (460 rows and its margins)
     - 126.36
   * - spare rows of the top
     - 0.38
   * - die (887 rows and the margins)
     - 243.81

At that height 2.4:1 needs 585.1 um of width, which the row of lanes
sets. We size each partition on its final cell area at its target, so the
extra width comes from the targets themselves:

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - estimator
   * - final utilisation on the earlier core
     - 55.3% of 13,031 um2 (lane_full_8)
     - 55.9% of 27,203 um2 (estimator-final-4)
   * - cell area with taps and macros
     - 7,206 um2
     - 15,206 um2
   * - core at the target
     - 13,345 um2 at 54%, 130.07 um wide
     - 29,243 um2 at 52%, 235.45 um wide
   * - sites tried (a multiple of 8)
     - 2,416 (130.46 um)
     - 4,360 (235.44 um)
   * - die width
     - 132.62 um
     - 237.60 um

The site counts are multiples of eight, so every die width is a multiple
of 0.144 um and every origin at the top stays on the M4 and M5 tracks. The
top's width is then the west column (10.08 um less the margin), four lanes,
three channels of 11.95 um (83 tracks of 0.144 um, under the
specification's 12 um) and an east column of 7.6 um:

  2.16 + 7.92 + 4 x 132.62 + 3 x 11.95 + 7.63 + 2.16 = 586.22 um

The die is 586.22 x 243.81 um = 142,928 um2 at 2.404:1. The estimator
stands with its east edge on lane 3's. We did not try a shorter
estimator. Its band carries every net between the memory channels and the
rest of the estimator, and a count of its tracks against those nets was
not made.

The estimator at its target did not route. Each wider core spread its
register tree further, and the skew that global routing adds to the
tree's estimate grew with it. The worst hold at global route was -26.6 ps
at 4,056 sites (estimator-grt-9), -90.7 ps after the first hold round at
4,272 (estimator-wide-1), and -145.9 ps at 4,360, where the hold repair
stalled at -129.7 ps on the averager's scan inputs (estimator-grt-10). The
estimator therefore stays at 4,056 sites (221.18 um die, origin x =
355.25 um) until its tree is built to hold its balance through routing,
and its utilisation target stays open.

Lane
----

All five memories stand flush with the north core edge, because the
lane's pins cover both side edges. The first memory also stands on the
west core edge. The pin side of each memory faces the logic that uses it:

.. list-table::
   :header-rows: 1

   * - memory
     - orientation
     - x from the core edge (um)
     - pins face
   * - pilot buffer C word (64x256)
     - MY
     - 0
     - the pilot buffer channel (18 um)
   * - pilot buffer R word (64x256)
     - R0
     - 51.25
     - the pilot buffer channel
   * - coefficient beat 0 (128x64)
     - MY
     - 84.50, against the R memory's back
     - the coefficient channel (10 um)
   * - coefficient beat 1 (128x64)
     - R0
     - 102.86
     - the coefficient channel
   * - coefficient beat 2 (128x64)
     - MY
     - 111.22, against beat 1's back
     - the coefficient station at the east edge (7.4 um)

The memories block M2 and M4, the only horizontal layers a partition
routes, from y = 56.9 um to the top. Every bus therefore crosses the lane
below them, and its pins stand there as well: 540 pin rows from the core's
bottom to 1 um below the memories, which is one pin on every second M4
track. The rows are, from the bottom, the result, stream, status,
coefficient and accumulation buses. A bit that continues in the next lane
has its west pin at the same y as the matching east pin, so abutting
lanes join with straight M4 wires across the channel. ``clk_i``,
``rst_ni``, ``scan_en_i`` and the scan ports enter from the north over the
pilot buffer channel on M5.

The first lane runs spread the pins over the whole edge, at four tracks a
pin. The routes from pins beside the memories had to cross them, and the
global route found 12,201 congested gcells (lane-4). With the pins below
the memories the overflow fell to 2,253 (lane-5), with the first memory on
the west core edge to 112 (lane-6), and with a 10 um coefficient channel
to 1 (lane-7). It is 154 in lane-11, at the mouth of the pilot buffer
channel. The record of run lane-5 in the run records explains it.

Estimator
---------

The six memories stand in three pairs flush with the north core edge, each
pair facing a 24 um channel that holds its read and write logic: two pairs
for the averages and one for the inverse store (256x128 and 256x64). The
first memory also stands on the west core edge. The multiplier bank and
the coefficient writer take the open area to the east and the 40 um band
below the memories. The accumulation and coefficient ports,
``refresh_done_o`` and ``commit_i`` leave on M5 from the south edge's last
118 um, next to lane 3. The register bus, clock, reset and scan ports
enter on M4 from the west edge below the memories, facing the ring node in
the top's north-west region.

The estimator is placed at a target density of 0.45. At 0.62 the placer
packed the channels and the band to that density and left about a fifth
of the core empty, south of the band and in the north-east, and the
detailed router began with 20,701 violations, most on M2 and M3
(estimator-route-2). At 0.45 the global route without repair read setup
-123.1 ps against -185.4 ps, with no overflow against 14
(estimator-grt-7), and the router began with 16,531 violations
(estimator-route-3).

Global placement of the estimator is timing-driven (from commit 9da884c).
Release 1.0's worst path ran from a memory's read data through the
smoother's 18-bit sum, 19 cells whose cells the placer had left in
clusters 50 to 100 um apart, so that three of its nets carried 25 to 32
fF and 130 to 160 ps each at SS (estimator_full_8). Timing repair buffers
such nets but does not move their cells. With the placer weighting the
critical nets, the placed estimator read setup -5.3 ps against -8.1 ps and
a route overflow of 754 against 1,126 at placement, and global route read
-46.8 ps against -195.7 ps, the memory lead below included (make_signoff_5
against make_signoff_4).

The receiver's cells are held in a region of the band above the south
pins (x = 94 to 184 um, y = 4 to 30 um). Each of its beat registers feeds
one bit of the sample register, which stands at the averager that reads
it, so without the region the placer drew the beat registers and the
copies of their clock gates up to 200 um from the accumulation ports and
into the memory channels. The gate enables, which come from
``accum_valid_i`` with 400 ps inside the estimator, then missed setup by
124.6 ps at global route (estimator-tree-1). With the region the tree
stage ended at setup +4.4 ps and hold -0.4 ps, and global route at setup
-28.4 ps and hold +0.7 ps (estimator-grt-12). The sample register stays
free, since it has a whole cycle to the averager. The placer also keeps
every other cell out of the region, so the box of 2,340 um2 holds only the
receiver's 312 cells (``runs/estimator_place.png``). A box sized to the
receiver would give about 2,000 um2 back to the band.

The region does not hold the copies of the receiver's sample gate, which
the tree stage makes next to the sample registers that they clock. One
copy, ``u_cell_split_8``, stands at the west end of the band, about 170 um
of wire from ``accum_valid_i``, on a branch that reaches it 173 ps before
the port registers, and its enable missed setup by 17.8 ps at SS
(estimator_full_10). The final stage's routed ECO (``flow/estimator/eco.tcl``)
swaps that copy to SLVT, whose enable setup at SS is 34 ps against the
RVT's 57 ps, and the RVT and LVT cells of the slot counter's failing paths
one flavour faster; no wire changes. Sign-off's setup at SS went from
-17.8 ps to +3.3 ps, still on that enable (estimator_full_12, make_signoff_7).
Built again from an empty folder (make_signoff_8), the route differed, the
ECO swapped 31 cells and left -8.8 ps on that enable in the flow's timing,
and sign-off read +1.8 ps at SS (estimator_full_13). Hold buffers and a
wider repair of the router's last violations were tried on the routed
database and did not converge (``runs/routed-eco-1.rst``).

Top
---

.. list-table::
   :header-rows: 1

   * - instance
     - origin (um)
   * - ``u_lane_0`` to ``u_lane_3``
     - x = 10.080 + 144.576 k, y = 2.160
   * - ``u_estimator``
     - (355.248, 114.912)

Every origin is a multiple of 0.144 um, so the partitions' M4 and M5 pins
lie on the top's tracks. The lane channels are 11.95 um and the channel
below the estimator 7.99 um. The lane channels carry a soft placement
blockage, so the placer leaves them to the crossing wires while repair may
still use them. The FFT pins stand on M4 along the west edge beside
lane 0, the carrier recovery pins along the east edge beside lane 3. The
ring, frame sync, resets and test pins enter on M5 from the north edge
between x = 40 and 175 um, and ``clk_i`` at x = 322 um, between the top's
region and the estimator. Each partition's scan chains enter and leave the
north edge near that partition: lane 0 at x = 20 to 36 um, lane 1 at 180
to 200, the estimator at 215 to 260, lane 2 at 265 to 290 and lane 3 at
295 to 318, next to the clock, since no rows lie above the estimator
(top-6). The slots from the estimator's scan pins to the clock are set as
distances from the estimator's west edge, so they follow a wider
estimator.

Lane 3's scan pins lie under the estimator, 8 um below its south edge.
Their nets run down the estimator's west side and east along the channel
below it, through BUFx4 repeaters that the floorplan fixes in the channel
at most 46 um apart: without repeaters the net had 458 ps of slew
(top_full_3), and with one repeater at each end of the channel the 138 um
between them took 150 ps at SS (top-grt-1).

Power grid
----------

A partition has rails on M1 and M2 at the row pitch and VDD and VSS straps
on M5 (0.12 um wide, one pair every 5.4 um). The M5 straps cross the
memories, whose supplies are M4 bars, and connect to them there; vias
within 0.1 um of a memory's pin column are removed, since their M4 landings
stood 39 nm from the router's wires at the pins (M4.S.2 at lane 0's
register file in top_full_3).

The top repeats the rails and M5 straps in its own rows. M8 straps (1.6 um,
a VSS strap and a VDD strap 2.8 um above it, one pair every 10 um) and M9
straps (1.6 um) cover the whole die, and via stacks join M8 to the top's M5
straps and to the partitions' M5 pins. The M8 straps follow a supply plan
shared by all levels (``flow/lib/supply_plan.tcl``): a partition's supply
pins are 1.6 um boxes of its M5 straps only where the top's M8 straps of
the same net cross them, at a phase that each partition's setup states
(0.98 um for the lanes, 8.228 um for the estimator) and the top's floorplan
checks (every pin box under a strap of its net; the check rejected lane 2
moved up by 2 um). Sign-off's drop analysis of the top takes a partition's
current at its pins, and with full-length strap pins it read 11.8% in the
middle of the lanes' straps, up to 10 um of M5 from a stack (top_full_3).
An own drop experiment in OpenROAD (grid-1, ``tests/probes/grid_drop.tcl``)
read 11.7% on that grid, 6.7% with the M8 pitch halved alone, 2.5% with the
short pins alone, and 1.3% (VSS) and 1.1% (VDD) with both on the top's
floorplan from early partition views; on the partitions fed at the short
pins it read 0.6% for the lane and 0.5% for the estimator at placement.
A strap that ends under an M8 strap keeps the part of the box that lies
under it, if that part is at least 0.4 um long. Without that the lane's
top row of VDD boxes was lost, since its straps end 0.09 um short of the
M8 strap's centre, and the lane read 1.08% on VDD (lane_full_7); with it
the lane has 264 boxes a net and reads 0.81% on VDD and 0.88% on VSS
(lane_full_8).
The M9 straps follow the committed bump map, ``flow/top/bumps.csv``
(generated by ``flow/top/make_bumps.py``, ``make bumps``): 14 columns by 6
rows of 16 um pads at a 40 um pitch, VDD and VSS alternating in both
directions. Each column has a VSS strap centred 4 um west and a VDD strap
centred 4 um east of the pad centre (pdngen begins each pair with the
ground net), so every pad lands on a strap of its own net and sign-off's
feed points (``signoff/eq_top.power.toml``, from the same generator) lie
on the straps' centre lines. pdngen's offset places a strap's centre line;
an offset that took another 0.8 um off put the feed points on the straps'
edges, where sign-off found no wire (top_full_2), and the generator had
the two nets the other way round until top_full_3's first IR run.
The via arrays between M8 and M9 use a cut pitch of 0.114 um, those from
M5 to M8 0.078 um in at most four rows: a stack as tall as the 1.6 um M8
strap left M6 pads of 1.536 um, against the kit's 0.64 um for M6 (rule
M6.W.2 at every stack in top_full_2). The kit's own deck found no M6.W.2
on a 180 x 100 um window of the four-row grid, run on the grid alone.

Clock trees
-----------

Every level's tree runs on M4 and M5 above the leaves, estimated at M5's
resistance, with BUFx12 and BUFx16f. The memories' clock pins leave the
clock net before the tree is built and hang on the register tree afterwards,
each behind a BUFx8 at its pins, so that the builder does not balance them
on a macro tree of their own.

* Lane: the memory buffers hang on the root of the register tree, four
  levels above the nearest leaf, which clocks each memory a little before
  the flops that write it (lane-cts-3).
* Estimator: every clock gate with more than 40 registers is split by
  location into copies at the centre of each group (166 copies), so that
  gated branches stand at the leaves and need no balancing chains, and the
  memory buffers hang two levels above the nearest leaf. On the lane's plan
  the routed register latencies spread over 145 ps (p5 to p95) and the
  memory buffers loaded the root with wire around the memories; with this
  plan they spread over 82 ps (estimator-cts-2).

  The plan does not hold its balance through routing. The upper nets of
  the register tree cross between memory channels, and a partition can
  cross under a memory only in the band, so their routes run far longer
  than their estimate. The slot counter, on the ungated tree, and the
  store entries behind the slot gates were 33 ps apart at the tree stage
  and 127 ps apart at global route (estimator-grt-9), and on a wider core
  the register clock spread over 300 to 420 ps already at the tree stage
  (estimator-cts-9). The estimator needs a tree of its own, built region
  by region: one subtree for each memory channel and one for the band,
  each rooted at the band's edge below its channel, with the roots joined
  by a trunk along the band, so that no tree net crosses a memory.

  The region tree is built that way (estimator-tree-1D). Each channel, the
  area east of the memories and the band section below each of them is a
  region with a BUFx16f root in the band. The builder runs once from
  ``clk_i`` with the roots as its loads, so it builds and balances a tree
  in each region alone, and its own tree over the roots is removed. A
  trunk of BUFx16f repeaters runs from ``clk_i`` to the middle of the band
  and branches west and east, and BUFx4 chains at the roots balance the
  regions' mean arrival at SS. Each memory hangs on its own channel's
  subtree, at the latest ungated net that leads the channel's registers
  by 140 ps. At a lead of 60 ps the memory that limited release 1.0 was
  hung 86 ps before its channel's mean at the tree stage, but clocked 78
  ps after the gated leaf that captures its read data at global route
  (507 against 429 ps at SS, make_signoff_4). At 140 ps each memory hangs
  on its channel's region root; on release 1.0's placement that took
  global route from -195.7 to -93.4 ps, with hold at +4.3 ps and about
  1,700 fewer hold buffers (estimator-grt-17). No clock net has pins on both sides of a memory, where the
  single tree on the same placement had seven (estimator-tree-1A). From
  the tree stage to global route the registers' arrival grew by 57 to
  70 ps across the regions, against 71 to 124 ps in the single tree, and
  the slot counter and the store entries stayed within 9 ps.
  The route stage met hold after two repair rounds (estimator-tree-1E),
  and its setup failed on the accumulation ports into the receiver's
  clock gates, which stood up to 200 um from the ports and were clocked
  about 140 ps before the registers' mean. With the receiver held in a
  region above the south pins (Estimator, above) those paths left the
  worst list, and global route read setup -28.4 ps on the slot counter
  against the store entries and hold +0.7 ps (estimator-grt-12).

  Inside a region the builder balances its own branches, and it put the
  slot counter at the end of the region's ungated branch, behind six of
  its delay buffers, while the store entries that the counter's decode
  feeds stand behind slot gates on branches that leave the region root
  ahead of that chain. At sign-off the counter was clocked at 479 ps and
  the entries of ``g_store[16]`` at 370 ps (late and early at SS), and
  the path missed setup by 37.6 ps on 130 endpoints (estimator_full_9).
  The counter now leads the entries by construction: after the region
  balance, each of its seven registers moves, without a buffer, onto the
  latest net of its own branch, between its leaf and the region root,
  that leads its arrival by 60 ps at SS. Bits 0 to 2 moved 79 ps earlier
  and bits 3 to 6 64 ps earlier (the nets of ``clkbuf_regs_4_core_clk``
  and ``clkbuf_regs_2_core_clk``), and the path's miss fell to 7.2 ps on
  four endpoints of bits 4 and 5, with the estimator's setup TNS from
  -1,528 to -39.9 ps (estimator_full_10). A buffer of its own on another
  region's leaf had lost its lead in routing (estimator-grt-13); on its
  own branch the counter keeps the route it had.
* Top: the partitions' clock pins and the registers at the FFT and
  carrier-recovery ports stay off the builder's tree. Each partition pin
  and each port side gets a branch of BUFx12 repeaters from ``clk_i``, the
  builder's tree gets a chain of BUFx4 at its root, and each branch gets
  BUFx4 balance stages next to the port. A partition's registers count as
  the arrival at its pin plus the insertion delay of its timing view. The
  port registers sit on local trees of at most 16 sinks a buffer, and their
  clock gates, which drive up to 20 registers with no tree behind them, are
  ICGx4, since an ICGx1 on 20 registers is over the 60 ps clock pin slew at
  TT. The builder's sink clusters are held to 30 um and 12 sinks, so that
  no leaf crosses the row.

  The branches reach the west and east columns through the channels.
  From ``clk_i`` each branch runs straight down to the channel between
  the lanes and the estimator (y = 110.9 um), along it, and then to its
  loads: to a lane's clock pin on the lane's north edge, and down the west
  or east column to the centre of that side's port registers. Its BUFx12
  repeaters stand at equal distances along that path, at most 80 um
  apart, so none lands inside a partition, and the tree stage legalises
  before every timing update of its balancing rounds. The balance takes
  three rounds at the slow corner, the stations' mean anew in each, since
  the port registers' branches move it; a branch gets the balance stages
  that its remaining difference calls for, at the delay that a stage was
  measured to add on that branch, and gives stages back where it came out
  late. Register leaves, and leaves of the builder's that drive only clock
  gates, are split by location when wider than 40 um, and every clock net
  is then repeated again at most 100 um apart, since a split leaves each
  copy on its buffer's input net.

  The tree stage estimates clock wires at the extracted 0.09 fF a micron,
  and the registers' arrivals do not grow evenly from that estimate to
  extraction: on make_signoff_9's top at SS the stations' registers grew
  46 ps, the west port registers 12 ps and the east ones 53 ps (one corner
  loaded, ``runs/make_signoff_10.rst``). After routing, the top's ECO stage
  therefore measures the port registers on the extracted parasitics, one
  corner a session as sign-off does, and centres each side on the
  registers' mean by the threshold flavour of its balance stages, as far
  as the setup and hold of the paths into and out of that side allow
  (``flow/top/eco.tcl``).

  Signal wires at the top get a buffer every 100 um in each slew repair
  (``flow/top/route.tcl``), so that no partition output and no branch of
  the scan enable's buffer tree drives a long net alone.
* Top latency. Every port budget counts from the mean arrival at the
  port registers, and the chip shares no clock path with the block below
  ``clk_i``, so the latency L from ``clk_i`` to those registers costs every
  port path about 0.1 L of derate (the bus plan, Partition budgets). L is
  the latest of the levels' own arrivals, because the clock plan delays
  every other level to it. In the trial tree on the 586 um die
  (top-cts-4) the stations' own tree reached 419.0 ps at SS, the
  partitions' registers up to 466.4 ps, and the balance put every level at
  the stations' mean of 521.6 ps. Inside the partitions the estimator's
  tree takes 336.0 ps (its tree-stage view) and a lane's 203.7 ps. The
  run did not print which level was latest before balancing. ``clk_i``
  enters 7 um west of the estimator's west edge, next to the estimator's
  clock pin, so the estimator's branch is as short as it can be and the
  lanes, 150 to 420 um away, take the longer branches. Moving ``clk_i``
  west would shorten the lanes' branches and lengthen the estimator's by
  the same distance. Since both already end within 20 ps of each other
  after balancing, we leave ``clk_i`` where it is. L follows the
  estimator's insertion delay. The region-by-region tree did not cut it:
  its trunk and balancing chains took the estimator's view from 336.0 to
  404.2 ps at SS (views from the tree stage and from global route of this
  pass's build), and the stations' mean rose to 570.1 ps (top-final-9).
* Every level: a register clock net wider than 40 um is split by location
  after the tree is built, and a leaf buffer of the builder's that drives
  only registers moves to their centre when it stands more than 20 um from
  it. Repair buffers stay where they are: moved, one left a long wire to a
  loaded buffer and clocked the top's accumulation station 221 ps late
  (top-grt-1). With the split the lane's worst clock pin has 23.1 ps of
  slew at TT (lane_full_8; 67.9 ps in lane_full_6).

Scan
----

Every flop becomes the scan flop of the same drive and flavour (``SDFH``),
whose only output is QN, so each chain inverts. Until global placement
each scan flop shifts from its own output, because a chain in netlist
order pulls unrelated flops together in placement (run top-2).
After global placement the chains are cut from a serpentine through 10 um
bands and keep to one clock. Each chain then starts at its flop nearest
its scan input port and ends at its flop nearest its scan output port,
with the rest of its serpentine between them (from commit 766ea7a; at
global placement the ends lie within 76 um of their ports in the lane and
97 um in the estimator, against 154 and 233 um). No chain ends on the
first stage of a synchroniser.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops per chain (run)
   * - lane
     - 0 to 2
     - 885 or 886 (lane-11)
   * - estimator
     - 0 to 7
     - 896 (estimator-8)
   * - top, core clock
     - 20 and 21
     - 658 each (top-4)
   * - top, ring clock
     - 22
     - 84 (top-4)

Every clock gate's test enable is ``scan_en_i``: the gates that the RTL
instantiates have it already, and the flow joins the ones that synthesis
adds (5 of the estimator's 61 gates and 17 of the top's 19 in
estimator-8 and top-4).

Checks of the flow
------------------

The floorplan stage stops with an error, and ``make`` with it, on any of:

* a warning while the SDC is read, such as an object that is not found;
* an endpoint without a clock or a constraint, a register without a clock,
  a combinational loop or a bad generated clock (``check_setup``);
* a macro that is not fixed, off the manufacturing grid, outside the core,
  overlapping another macro or with a signal pin off its layer's tracks;
* a supply pin on no net, or a supply net that fails ``check_power_grid``.

The global placement stage repeats the constraint check after the chains
are stitched.
