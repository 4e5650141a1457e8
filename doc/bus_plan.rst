Castlegate-EQ bus plan
======================

Six long buses join the four lanes, the estimator and the top. Five of
them run along the row of lanes, and each lane passes the bits meant for
its neighbours through one station register. Every bus moves one
register stage per cycle, so a cycle has to cover one lane crossing and
one channel at most. The port budgets below follow from that rule, and one
set of budgets serves a lane in any position of the row.

Stations
--------

We register every lane input from a neighbour at the edge where it
arrives, and every lane output to a neighbour leaves a register with only
wire and buffers after it. A bus that runs east therefore has its lane
station at the west edge and crosses the lane after the register. A bus
that runs west has its station at the east edge.

The accumulation ready is the one exception. Each station drives its own
ready from a register and uses the ready from downstream directly, so a
hop's ready loop holds exactly one register and the two-entry skid buffer
never drops or repeats a beat. The downstream ready therefore crosses the
lane and passes the skid control before it reaches a register.

.. list-table::
   :header-rows: 1

   * - bus
     - width
     - route
     - stations
     - feedthrough ports of a lane
   * - lane stream
     - 148 in, 112 out
     - west station, lanes 0 to 3
     - west station, one per lane at its west edge
     - ``stream_west_i[147:40]`` to ``stream_east_o[111:4]``, control
       bits ``[3:0]`` to ``[3:0]``
   * - result
     - 120 in, 161 out
     - lanes 0 to 3, east station
     - one per lane at its west edge, east station
     - ``result_west_i[119:0]`` to ``result_east_o[119:0]``
   * - accumulation
     - 144 data and tag, valid, ready back
     - lanes 0 to 3, two top stations, estimator
     - a skid buffer per lane at its west edge, two top skid buffers at
       the north-east corner
     - ``accum_west_i`` to ``accum_east_o`` through the skid buffer
   * - coefficient
     - 76 and valid
     - estimator, two top stations, lanes 3 to 0
     - two top stations, one per lane at its east edge
     - ``coef_east_i`` to ``coef_west_o`` with the hop count less one
   * - status relay
     - 8
     - east station, lanes 3 to 0, west station
     - one per lane at its east edge
     - ``status_east_i`` to ``status_west_o``
   * - configuration
     - 26 request, 17 response
     - ring node in the north-west, estimator
     - three top stations each way, at most 150 um apart
     - none

Lane 0 gets its western result and accumulation inputs tied low, and
lanes 1 to 3 get the top stream slot tied low. The stream leaving lane 3
and the coefficient bus and accumulation ready leaving lane 0 are unused,
and so are the oldest result slot and the valid bit that lanes 0 to 2
pass east.

Layers and pins
---------------

A lane's feedthrough pins lie on M4 on the west and east edges, bottom to
top in the order result, stream, status, coefficient and accumulation. A
bit that continues in the next lane has its east pin at the same y as the
matching west pin, so abutting lanes join with straight M4 wires across
the channel. The 540 pin slots stand below the memories, one on every
second M4 track. Inside the lane the crossing runs on M4 with M5 for the
vertical jogs, and M5 is the partition's top layer.

The top joins partition pins across the channels on M4 and runs its own
long buses on M6 and M7. These are the accumulation and coefficient hops
between lane 3 and the estimator, the configuration bus and the core reset
distribution. The estimator has its accumulation, coefficient, refresh
done and commit pins on its south edge near its south-east corner, and its
configuration, clock, reset and scan pins on its west edge.

The tables below are generated from the final databases by
``scripts/bus_layout.py`` (``make bus-layout RUN=<run>``), and each one
names the run that made it. We read the layer and position of every block
pin, and its edge from the pin box against the die box. A bit is the
port's net together with every net that buffers and inverters join to it,
and the nets behind any gates that it alone feeds, up to the first
register. Its routed wire is summed per layer. At the top only the top's
own wire counts, in the channels and between its stations, since a
partition's wiring is in that partition's table. A scan chain that ends on
a port register shares that register's wire with the port's bus, and both
rows count it. The last table sets each planned figure beside the measured
one.

The tables of this revision come from the three final databases of
make_signoff_10 (lane-final-12 and estimator-final-9 of make_signoff_8,
and top-final-23).

At the top the long hops differ from the plan. The accumulation and
coefficient hops between lane 3 and the estimator run 12% on M6 and M7
and the rest on M2 to M5, the register bus all on M2 to M4 and the core
reset distribution 93% on M2 to M5. The flow gives these nets no layer
range of their own, and above the top's own region the lower layers are
free, so the router kept them low. Their segments meet timing in the flat
run (Flat timing by segment).

.. include:: bus_layout.rst

In lane-final-7 the lane differs from the plan in two ways. Each crossing ends at a cell
pin on M1, so the router runs the ends on M2 and the vertical jogs on M3,
and M5 carries almost none of the bus wire. The flow also holds no station
register at its edge, and a register between two pins on one line costs
the same wire anywhere along it, so the placer may put it at either end.
The stream and result registers stand at the east edge and the status
register at the west edge. These three buses therefore cross the lane
before their register, in the receiver's part of the segment, and the
accumulation skid buffer stands near the middle.

Budget of a segment
-------------------

A segment starts at a register in one partition and ends at a register in
the next. At 1,000 ps with 30 ps of setup uncertainty it has 970 ps, which
we split into three parts:

* S, the sender's part, from its clock to its output pin,
* C, the channel between the pins, which also absorbs any difference in
  mean clock arrival between the two partitions,
* R, the receiver's part, from its input pin to the register, setup
  included.

Every budget counts from the mean clock arrival at the partition's own
registers. The output delay of the sender is then 970 - S and the input
delay of the receiver is 970 - R. When both partitions meet their own
budgets, the flat segment has at least C - c of slack, where c is the
real channel delay plus the difference in mean arrival. We keep C at
100 ps for every segment between two lanes. An 8 um channel on M4 costs
a few picoseconds, and the top's tree has to balance the partitions to
well within the rest.

The first split came from one OpenSTA run of a model segment with the
kit's SS views and 5% derates, an SDFHx1 launching through three BUFx4
over 45 um M4 segments at the platform's layer RC into an SDFHx1. A second
path in the same run adds four NAND2 levels and a three-stage enable tree
with 4, 8 and 16 fF of load.

.. list-table::
   :header-rows: 1

   * - model path
     - RVT (ps)
     - LVT (ps)
   * - clock to QN
     - 74
     - 56
   * - 135 um crossing, launch included
     - 268
     - 204
   * - setup of SDFHx1
     - 45
     - 36
   * - crossing, four gates and the enable tree, launch included
     - 515
     - 388
   * - setup of SDFHx1 at that slew
     - 55
     - 37

A data bus crosses the sending lane after its register, and the receiving
edge holds the station register behind a few gates (the skid buffer's
multiplexers, the coefficient station's hop decode). The ready runs the
other way. Its register sits at the receiving lane's west edge, and the
downstream ready crosses the lane and passes the skid control and the
main entry's clock-gate enable before it meets a register. The final split comes from
the lane's first resized placement (the flow's ``place-lane`` stage at 4
threads, before the clock tree, with estimated parasitics at the slow
corner), timed again with the budgets below.

.. list-table::
   :header-rows: 1

   * - part
     - allowance (ps)
     - first placement (ps)
   * - data bus, sender (``coef_west_o``)
     - 470
     - 401
   * - data bus, receiver with setup (``accum_west_i``)
     - 400
     - 403
   * - ready, sender (``accum_west_ready_o``)
     - 270
     - 207
   * - ready, receiver with the clock-gate setup (``accum_east_ready_i``)
     - 600
     - 175
   * - reset, receiver with setup (``rst_ni``)
     - 670
     - 517

The accumulation skid buffer is the one receiver that misses its
allowance, by 3 ps before the tree, because its main register drives the
east pins and the placer pulls it into the middle of the lane.

Partition budgets
-----------------

These are the functional budgets that the constraints set and the sign-off
configurations hold. Inputs count the time outside the partition, outputs
the time reserved outside it, both in ps before the capturing edge. Every
minimum delay is 0. In scan shift every port has half the 10 ns period.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - input delay
     - output delay
     - time inside
   * - lane
     - ``stream_west_i``, ``result_west_i``, ``accum_west_i``,
       ``accum_west_valid_i``, ``coef_east_i``, ``coef_east_valid_i``,
       ``status_east_i``
     - 570
     -
     - 400
   * - lane
     - ``stream_east_o``, ``result_east_o``, ``accum_east_o``,
       ``accum_east_valid_o``, ``coef_west_o``, ``coef_west_valid_o``,
       ``status_west_o``
     -
     - 500
     - 470
   * - lane
     - ``accum_east_ready_i``
     - 370
     -
     - 600
   * - lane
     - ``accum_west_ready_o``
     -
     - 700
     - 270
   * - estimator
     - ``accum_i``, ``accum_valid_i``, ``commit_i``, ``cfg_valid_i``,
       ``cfg_write_i``, ``cfg_addr_i``, ``cfg_wdata_i``
     - 570
     -
     - 400
   * - estimator
     - ``coef_o``, ``coef_valid_o``, ``cfg_ack_o``, ``cfg_rdata_o``
     -
     - 500
     - 470
   * - estimator
     - ``accum_ready_o``, ``refresh_done_o``
     -
     - 700
     - 270
   * - both
     - ``rst_ni``, ``scan_en_i``
     - 300
     -
     - 670
   * - both
     - ``scan_in_i``, ``scan_out_o``
     - 700
     - 700
     - 270

Each lane and estimator pair adds up to 1,070 ps, which is 970 ps and the
100 ps channel. The reset and the scan enable reach every register of the
partition, so they get the long inside part and the top places the last
distribution register next to the partition's north pins.

The scan ports take the short inside part. The top's limits give the
chip half a period on each side of its ``scan_in_i`` and ``scan_out_o``
pins, so the top keeps 500 ps in front of a partition's scan input and
needs a partition's scan output within 500 ps. A partition therefore puts
the first and last flop of each chain near its scan pins. In functional
mode the scan input still has a setup check at the first flop's scan
input, so these budgets hold at 1.0 GHz. In the flow's implementation mode
the scan enable and test mode pins get the whole core period, because
they change only at shift speed, where shift mode times the scan enable
with half of 10 ns.

The estimator's inputs pass a few gates before their first register (the
receiver's beat count and the commit flag), which fits in 400 ps only with
the receiver and the round control along the south edge. The refresh done
pulse also leaves a register at the edge, because the commit sequencer
that takes it drives the swap flag into the west station and may sit far
from the estimator.

Where the row ends
------------------

A lane serves its worst position in the row because every budget above
is the same for all four copies. At both ends of the row, and between
lane 3 and the estimator, the other side of the segment is the top's own
logic. The top is timed with the partitions' timing views, so it sees
their real pin timing rather than the budgets, but it must still fit its
side into the complement.

.. list-table::
   :header-rows: 1

   * - segment
     - top's part
     - limit (ps)
   * - west station to lane 0 stream
     - clock to pin
     - 570
   * - lane 0 status relay to the alignment register
     - pin to register
     - 500
   * - lane 3 result to the east station
     - pin to register
     - 500
   * - east station to lane 3 status relay
     - clock to pin
     - 570
   * - lane 3 accumulation to the first top station
     - pin to register
     - 500
   * - first top station's ready to lane 3
     - clock to pin
     - 370
   * - second top station to the estimator
     - clock to pin
     - 570
   * - estimator ready into the second top station
     - pin to register
     - 700
   * - estimator coefficients to the first top station
     - pin to register
     - 500
   * - second top station to lane 3 coefficients
     - clock to pin
     - 570
   * - commit sequencer to the estimator
     - clock to pin
     - 570
   * - estimator refresh done to the commit sequencer
     - pin to register
     - 700
   * - last configuration station and the estimator
     - clock to pin, pin to register
     - 570, 500
   * - reset distribution to a partition
     - clock to pin
     - 300

Each limit is also reduced by the difference in mean clock arrival
between the top and the partition. The top's two stations between lane 3
and the estimator therefore sit close to lane 3's east edge and to the
estimator's south-east corner, and every top station is placed at the pins
that it serves.

The top's outside budgets are the specification's, and the west and east
stations take them at the die edge. The 650 ps at the west leaves 320 ps
for the pin, a buffer and the edge register, and the 450 ps at the east
leaves 520 ps.

Like every other budget, these count from the mean clock arrival at the
port registers, and ``fft_align_o`` is no exception. Common-path credit
ends at ``clk_i``, because the chip's FFT and carrier recovery registers
are clocked by the chip's own tree. With 5% derates on an unshared
latency L, each port path pays about 0.1 L, about 59 ps at SS for the
593 ps mean arrival at the port registers in top_full_5. The flat timing run times each side's inputs and
outputs with and without that credit, and both must be positive.

Flat timing by segment
----------------------

The flat timing run links the three final netlists at the top with each
level's extracted parasitics and times every segment from its launching
register in one level to its capturing register in the next. The table
below is generated from that run (``make flat-table RUN=<run>``). The
table is from own_checks_13 (make_signoff_10). Every bus segment between
two lanes, into or out of the estimator and at the top's stations holds
positive slack at SS and FF, and so does every port path; the whole
design's worst setup at SS is +1.5 ps (``scan_in_i[9]`` into lane 3), the
west inputs' +5.0 ps. The
closest bus segments are lane 3's accumulation bus into the first top
station (+41.7 ps setup at SS) and the configuration bus into the
estimator (+16.7 ps hold at FF). The one miss is hold at FF inside the
estimator (-7.5 ps), the estimator's own paths, which its sign-off run
reports too; it stands in the pending list.

.. include:: flat_timing.rst

Constraint modes
----------------

One constraint file per level serves both sign-off modes, selected by
``SIGNOFF_MODE``. ``func`` holds ``scan_en_i`` (and at the top
``test_mode_i``) at 0. ``shift`` runs both clocks at 10 ns, holds
``test_mode_i`` at 1 at the top and leaves ``scan_en_i`` free, so the paths
from ``scan_en_i`` to every scan flop's scan enable and every clock gate's
test enable are timed, setup at SS and hold at FF, with half the 10 ns
period as the input budget and a minimum delay of 0. At the top the scan
enable also reaches the ring node's scan flops, so shift gives it a second
input delay against ``ring_clk``, and each clock's delay is timed only into
that clock's registers. The flow may also read the file with ``implement``, which times
functional mode with the scan enable left free, so that placement and
repair also fix hold on the shift paths. After the clock tree is built,
the flow sets ``clock_tree_built`` to 1 and reads the file again, and the
budgets then count from the register nearest the mean clock arrival.
The flow holds the slow and fast corners in one session, so that register
is the one nearest the mean at both, while sign-off reads one corner at a
time. In implement mode the top therefore moves each core-clock budget by
the register's distance from the mean at SS for setup and at FF for hold,
so that the flow's port paths match sign-off's at the corner that decides
each check. Implement mode also keeps 45 ps of setup on every core-clock
port path at the top in reserve, which hold repair leaves unspent, since
the port registers' clock moves against the reference register between
global route and extraction.

A partition's timing view gives each output one clock-to-output table and
each input one setup and one hold value, all from the slowest path inside
the partition, so a session on the views reads every path out of or into
a partition with more slack than flat timing does: 14 to 17 ps of hold on
lane 3's accumulation bus and on the configuration bus into the estimator,
and 22 ps of setup from ``scan_in_i[10]`` into lane 3 (top_full_14 against
own_checks_12). In implement mode, and in the functional sessions of the
top's routed ECO, a partition's clock-to-output arcs therefore take an
early derate of 0.86 in place of 0.95, about 20 ps off a lane's 220 ps,
and the paths that a partition captures take 20 ps more hold and 25 ps
more setup uncertainty at its clock pin. The modes that sign-off reads
have none of these margins.
``SDC_TIMING_VIEW`` set to 1 leaves the driving cell off ``clk_i`` for
writing a partition's timing views, because the model would otherwise
count that cell into every arc.

At the top, implement mode also moves the setup check from ``scan_en_i``
and ``test_mode_i`` to ten cycles after launch, with hold at the launch
edge. The argument that no real path is hidden: both pins are held
constant in operation (func, by case analysis), and in test they change
only between the shift and capture windows, which both run on the 10 ns
scan clock, so a change always has a whole 10 ns period before the next
active edge. Shift mode times exactly that for ``scan_en_i``. It holds
``test_mode_i`` at 1, so a change of test mode, made only when the chip
enters or leaves test, is timed in neither sign-off mode. The top-level testbench
asserts in every run that a change of either pin lies in a clock period of
at least 10 ns (Top-level testbench, section Checks made in each cycle).
Implement mode is read only by the flow and never by sign-off.

The only exceptions of the sign-off modes are at the top. The asynchronous resets and the paths
between the ring clock and the core clock each have a maximum delay of one
core period, ignoring clock latency, and no hold check. The memories have
only a typical timing view, so they take a 10% derate in place of the 5%
of every other cell and net.
