Castlegate-EQ specification
===========================

Castlegate-EQ is the pilot-aided widely linear equaliser between the FFT on
the west and carrier recovery on the east of one line port. It serves four
digital subcarriers at one bin pair per subcarrier per cycle on a 1.0 GHz
main clock in ASAP7, and is signed off at SS, 0.63 V, 100 C with 5% OCV,
and for hold at FF as well. The design is built as three levels: the lane
partition ``eq_lane``, placed four times, the estimator partition
``eq_estimator``, placed once, and the top ``eq_top``.

What is seen at the ports and registers, with every format and number that
verification needs, is in the Castlegate-EQ interface document. This
document gives the structure behind it: the data flow, the units and
memories, the clocks, the floorplan and the plans for buses, power and
scan.

Data flow
---------

* The top's west station captures ``fft_bins_i`` at the die edge and forms
  the lane stream: four slots of 32 data bits and 4 pilot sign bits, and
  four control bits (valid, pilot symbol, next is first, swap). The two
  flags that describe the next beat let every lane steer its coefficient
  read-ahead from registered bits.
* Each lane takes slot 0 and forwards slots 1 to 3, shifted down one slot,
  to its east neighbour, so every lane is identical and needs no position
  strap.
* The lane forms y = W r with the live matrix of the bin pair, rounds and
  saturates to 10 bits, and places its 40-bit result on the result bus,
  which also runs east. Lane k's result enters the top slot and pushes the
  older slots down, so after lane 3 the bus holds {y3, y2, y1, y0}.
* On a pilot symbol each lane forms R = r r^T with 10 multipliers and C =
  x r^T by sign-and-add, and writes one R word and one C word per bin pair
  into its pilot buffer (two ``fakeram7_64x256``).
* The estimator reads one FULL buffer at a time over the accumulation bus,
  averages R and C over pilot symbols in four ``fakeram_256x128``, smooths
  across three neighbouring bins, adds diagonal loading, inverts each 4x4
  symmetric matrix in closed form, forms W = C R^-1, quantises it to 10
  bits and writes it into the lanes' next bank over the coefficient bus.
  The inverse is kept in one ``fakeram_256x128`` and one
  ``fakeram_256x64`` for cross-term-only refreshes and for readback.
* When the last coefficient of a refresh is written in every lane, the
  estimator signals refresh done. The commit sequencer sets the swap flag
  on the last beat of the symbol in progress. The flag travels with the
  data, so every lane swaps between the same two bin pairs, and bin 0 of
  the commit symbol is the first to use the new matrix.

Rules settled by the plan reviews
---------------------------------

These rules close cases that the first plan left open. Each has its entry
in the design review table.

* Bank state is kept per bin pair. Each lane holds a live-bank bit, a keep
  bit and an identity bit for each of its 64 bin pairs. A coefficient
  write goes to the bank that is not live for its bin pair. A bin pair
  below the determinant floor gets a keep command instead, and the swap
  leaves its live bank as it was. A kept bin pair therefore goes on with
  its live matrix, or with the identity if it has never been written since
  reset, and never falls back to the matrix of two refreshes ago.
* A frame is 16 symbols, with pilot symbols at 0, 4, 8 and 12. The pilot
  register reloads its seed at every frame start, so the four pilot
  symbols of a frame differ and every frame repeats them. No pilot is
  captured before the first frame sync after a core reset.
* A capture that a new symbol cuts short is dropped, and the buffer is
  EMPTY before the new symbol is examined. A frame sync in the middle of a
  pilot symbol therefore never leaves a buffer FILLING for good.
* The first refresh calculation starts only after every subcarrier has
  averaged four pilot symbols. Until then the estimator reads and averages
  pilots and writes no coefficients.
* The estimator keeps a valid bit for every inverse entry, cleared by a
  core reset and set only when an accepted inverse is stored. A rejected
  inverse is never stored. A cross-term-only refresh sends a keep command
  for a bin pair whose valid bit is clear.
* Every port budget counts from the clock at the port registers, as the
  sign-off times it (the mean arrival of ``core_clk`` there), and
  ``fft_align_o`` is timed like every other output. The chip shares no
  clock path with the block below ``clk_i``, so the flat timing run also
  times each side's port paths with no common-path credit below
  ``clk_i``, and both figures must be positive.

Levels, units and memories
--------------------------

.. list-table::
   :header-rows: 1

   * - level
     - units
     - memories
   * - ``eq_lane``
     - stream station, result station, equaliser datapath (16 signed 8x10
       multipliers, four 4-term sums, round and saturate), coefficient
       store with per-bin bank state, pilot correlator (10 signed 8x8
       multipliers, sign-and-add), pilot buffer control, accumulation
       station (two-entry skid buffer), coefficient station, status relay
       station
     - 2 x ``fakeram7_64x256`` (pilot buffer), 3 x ``fakeregfile_128x64``
       (coefficients, address {bank, bin}, beat b of a write to macro b)
   * - ``eq_estimator``
     - accumulation receiver and read sequencer, time averager, bin
       smoother, inverter (2x2 minors, determinant, adjugate, block
       normalisation, reciprocal by table seed and two Newton steps),
       shared bank of ``MULTIPLIERS`` signed 24x24 multipliers with a fixed
       schedule, coefficient former and writer, inverse store with valid
       bits and readback snapshot, configuration registers
     - 4 x ``fakeram_256x128`` (averages), 1 x ``fakeram_256x128`` and 1 x
       ``fakeram_256x64`` (inverse)
   * - ``eq_top``
     - west station, east station, frame counter, pilot generator, commit
       sequencer, accumulation and coefficient stations between lane 3 and
       the estimator, configuration stations, register ring node with its
       clock-domain crossing, reset synchronisers and distribution, top
       registers
     - none

That is 26 memories. Every memory, clock gate (``ICGx1`` with its test
enable) and synchroniser sits behind a wrapper module.

The sizing parameter ``eq_pkg::MULTIPLIERS`` may be set from 2 to 6. The
block is built with ``MULTIPLIERS`` = 2. A full refresh of one bin pair
needs 138 multiplies (24 for the minors, 6 for the determinant, 4 for the
reciprocal, 30 for the adjugate, 10 to scale and 64 for C R^-1). The
schedule starts one bin pair every ceil(138 / M) cycles and overlaps
consecutive bin pairs, so 256 bin pairs take 64 x 4 x 35 = 8,960 cycles at
M = 4 plus the pipeline fill of each subcarrier, the readout of lane 0 and
the wait for the commit. The bound of 42,000 / M cycles, and the cycles
between which it is counted, are given in the interface, section Refresh
rounds. The schedule is described in the estimator schedule note.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
     - domain
   * - ``core_clk``
     - ``clk_i``
     - 1.000 ns
     - 10.0 ns
     - all logic but the ring node
   * - ``ring_clk``
     - ``ring_clk_i``
     - 8.000 ns
     - 10.0 ns
     - ring node

* The two clocks are asynchronous in both modes. Uncertainty is 30 ps for
  setup and 10 ps for hold on every clock.
* The modes are ``func`` and ``shift``. Shift runs at 100 MHz with
  ``scan_en_i`` = 1 and ``test_mode_i`` = 1. Scan capture also runs on the
  10 ns scan clock; the design has no at-speed capture. Scan chains never mix the two
  domains, so no lockup latch is needed.
* ``rst_ni`` and ``ring_rst_ni`` are asynchronous inputs. Each is
  synchronised in its own domain by two flops. All functional flops use a
  synchronous reset, because no ASAP7 scan flop has an asynchronous one.
  The synchronised core reset reaches every partition through the same
  number of register stages, so all lanes and the estimator leave reset in
  the same cycle.
* The ring node crosses into the core domain with a request and acknowledge
  handshake through two-flop synchronisers. The request's address and data
  are held in registers that no reset clears, so a ring reset leaves a
  core write done whole or not at all.

Latency
-------

For subcarrier k the path holds the west station (1), the stream stations
of lanes 0 to k (k+1), the datapath after the station (4: two multiplier
stages, the sum, and the round into the result register), the result
stations of lanes k+1 to 3 (3-k) and the east station (1). That is 10
cycles for every k, within the 11 allowed, and equal by construction. The
coefficient store is read ahead, so the read adds no stage. The status
relay runs the other way, from the east station through the four lanes'
status stations to the west station's alignment register, in 6 cycles.

Floorplan
---------

The outline is a rectangle of 2.4 to 2.6:1, at most 145,000 um2, between the FFT on the west and
carrier recovery on the east. The four lanes sit in a row along the south
edge in subcarrier order, subcarrier 0 at the west, with channels of 12 um
at most. The estimator sits along the north edge above lanes 2 and 3, its
south-east corner near lane 3's east edge, where both chains end. The top's
own region is the north-west above lanes 0 and 1: frame counter, pilot
generator, commit sequencer, ring node and reset synchronisers. A narrow
west column holds the west station and the ``fft_`` pins, and an east
column the east station and the ``cr_`` pins. The ring, frame sync, resets
and test pins enter on the north edge.

Memory pins lie on one edge of each macro on M4. Every macro faces its
logic with a routing channel on its pin side, and no macro's pins face
another macro's back. Macros sit flush with their partition's core edge,
because short rows beside a macro get no tap. Feedthrough pins are on M4 on
the west and east edges, at the same y on both edges for bits that join
across a channel, so abutting lanes connect with straight wires. The sizes
of the outlines are derived from the first synthesis in the floorplan note.

Buses, power and scan
---------------------

Every lane input from a neighbour is registered at the receiving edge and
every lane output to a neighbour leaves a register with only wire and
buffers after it, so one set of port budgets serves a lane in any position
of the row. The accumulation ready is the one exception: each station
drives its ready from its own register and uses the downstream ready
directly, so every hop's ready loop holds one register and a two-entry skid
buffer never drops or repeats a beat. The stations, widths, layers and
budgets of every bus are in the bus plan.

The top's grid runs on M8 and M9 and reaches the partitions' M5 straps and
its own rows through via stacks. Partitions route signals on M1 to M5 and
have their supply pins on M5. Supply enters from a flip-chip bump array of
40 um pitch with VDD and VSS alternating, each bump a 16 um pad that feeds
the M9 strap segments under it. The bump map is a committed file that the
IR analysis reads. The static IR limit of 3% per rail is shared as 2.0%
for the top and 1.0% inside each partition.

Every flop is scan-replaced (ASAP7 ``SDFH``, which has only QN, so chains
invert) and stitched by location by our own script, in chains of at most
about 1,200 flops. Each partition brings its chains to its own scan ports,
and the top concatenates nothing across domains. No chain ends on a
synchroniser's first stage. Clock gates take ``scan_en_i`` on their test
enable, so they are open during shift and under their functional enable
during capture, where a fault on that enable can be detected.
