Castlegate-EQ integration notes
===============================

Castlegate-EQ is delivered as one hard macro, ``eq_top``, with its two
partitions already placed inside it. These notes cover what chip
integration needs beyond the port list of the interface document.

Placement in the chip
---------------------

* The block fills the strip between the FFT on the west and carrier
  recovery on the east, 586.2 x 243.8 um (2.40:1). The ``fft_`` pins
  are on the west edge and the ``cr_`` pins on the east edge, in bit order
  from south to north. Clock, resets, frame sync, the register ring, scan
  and test pins are on the north edge.
* The FFT must drive ``fft_bins_i`` and ``fft_valid_i`` so that they
  arrive within 650 ps of its clock edge, and it samples ``fft_align_o``
  in the same cycle, 650 ps before the next edge. Carrier recovery gets
  ``cr_data_o`` 450 ps before its capturing edge and drives
  ``cr_status_i`` within 450 ps. All these budgets count from the clock
  edge at the block's registers, with ``clk_i`` as the reference.
* Supply comes from the flip-chip bump array over the block: 40 um pitch,
  VDD and VSS alternating, 16 um pads on the block's M9 straps. The bump
  map that the IR analysis used, ``flow/top/bumps.csv`` (90 bumps, net and
  centre in the block's coordinates), is part of the hand-off. The block
  uses M1 to M7 for signals and M8 and M9 for power.
* Of the 3% static drop allowed on each rail, the top's grid takes 2.0%
  and each partition's own grid 1.0%, measured from the bumps down.
* Common-path credit ends at ``clk_i``. Below the pin the block's tree is
  its own, so the chip's timing of the port paths must not take credit
  for any part of it. The arrival of ``clk_i`` at the port registers of
  each side, early and late at SS, TT and FF, is in the clock latency
  table of the hand-off (below).

Clocks and resets
-----------------

* ``clk_i`` runs at 1.0 GHz in operation and 100 MHz in scan shift.
  ``ring_clk_i`` runs at 125 MHz and has no phase relation to ``clk_i``.
* ``rst_ni`` and ``ring_rst_ni`` may be asserted and released at any time,
  independently. Each must stay low for at least three cycles of its own
  clock, with the clock running.
* ``frame_sync_i`` is timed on ``clk_i`` with half a period of budget.

The block has two modes for timing. ``func`` holds ``scan_en_i`` and
``test_mode_i`` at 0 by case analysis and runs ``clk_i`` at 1.0 GHz and
``ring_clk_i`` at 125 MHz. ``shift`` runs both clocks at 100 MHz, holds
``test_mode_i`` at 1 and times ``scan_en_i`` against each clock with half
the period as its input budget, into every scan enable and clock gate test
enable. The hand-off has one constraint file for each.

Register ring
-------------

The block is one node of the chip's 16-bit register ring. Its hop position
is set by the ring master, which sends each frame with the hop count of the
target node. A frame is 8 words, and the block fills words 6 and 7 when it
is the target. The block never stalls the ring and adds one ring cycle of
latency to every word.

Start-up
--------

After a core reset the block passes data through with the identity matrix,
scaled to the 10-bit output (y = 4 r). It locks to the first frame sync,
captures and averages pilot symbols, and commits the first coefficients
after every subcarrier has averaged four pilot symbols and one full refresh
has completed. Software may change ``LAMBDA``, ``AVG_SHIFT``,
``DET_FLOOR`` and ``CONTROL`` at any time. When each takes effect is given
in the interface, section Registers.

Test
----

``test_mode_i`` and ``scan_en_i`` are static in operation (0). In scan
shift both are 1 and both clocks run at 100 MHz. ``scan_en_i`` may change
with up to 5 ns of input delay against either clock. Each partition's chains
come out at the top's ``scan_in_i`` and ``scan_out_o`` pins without being
joined, and the chains invert (the ASAP7 scan flop has only an inverting
output).

Hand-off views
--------------

``make handoff`` collects the views of the block in ``build/handoff``
from the final databases of the three levels, and ``HANDOFF`` names
another folder. The partitions come along for flat analysis. Their LEF,
netlist and Liberty are the views that the top was built on, copied
unchanged. None of these files is committed.

.. list-table::
   :header-rows: 1

   * - view
     - path under ``build/handoff``
     - target
   * - ``eq_top`` layout, partitions included
     - ``eq_top/eq_top.gds``
     - ``make handoff-top``
   * - ``eq_top`` abstract
     - ``eq_top/eq_top.lef``
     - ``make handoff-top``
   * - ``eq_top`` Liberty at SS, TT and FF
     - ``eq_top/eq_top_slow.lib``, ``eq_top_typical.lib``,
       ``eq_top_fast.lib``
     - ``make handoff-top``
   * - ``eq_top`` netlist
     - ``eq_top/eq_top.v``
     - ``make handoff-top``
   * - ``eq_top`` parasitics at SS, TT and FF
     - ``eq_top/eq_top_slow.spef``, ``eq_top_typical.spef``,
       ``eq_top_fast.spef``
     - ``make handoff-top``
   * - ``eq_top`` constraints, modes ``func`` and ``shift``
     - ``eq_top/eq_top_func.sdc``, ``eq_top_shift.sdc``
     - ``make handoff-top``
   * - clock latency at the port registers
     - ``clock_latency.txt``
     - ``make handoff-top``
   * - ``eq_lane`` layout, abstract and netlist
     - ``eq_lane/eq_lane.gds``, ``eq_lane.lef``, ``eq_lane.v``
     - ``make handoff-lane``
   * - ``eq_lane`` Liberty and parasitics at SS, TT and FF
     - ``eq_lane/eq_lane_slow.lib`` and ``eq_lane_slow.spef``, likewise
       ``typical`` and ``fast``
     - ``make handoff-lane``
   * - ``eq_estimator`` layout, abstract and netlist
     - ``eq_estimator/eq_estimator.gds``, ``eq_estimator.lef``,
       ``eq_estimator.v``
     - ``make handoff-estimator``
   * - ``eq_estimator`` Liberty and parasitics at SS, TT and FF
     - ``eq_estimator/eq_estimator_slow.lib`` and
       ``eq_estimator_slow.spef``, likewise ``typical`` and ``fast``
     - ``make handoff-estimator``

``make handoff`` runs all three targets.

* The abstracts block every layer that a level uses over its whole
  outline, and the netlists leave out fillers and tap cells.
* Each Liberty view is written by OpenROAD with only its own corner
  loaded, because with several corners loaded the fast view takes the
  slow delays. The views of ``eq_top`` are written in ``func`` mode, so
  ``scan_en_i`` and ``test_mode_i``, which that mode holds at 0, carry no
  arcs. The partitions' views come from the flow's implement mode, with
  the scan enable left free.
* The kit has one set of extraction rules with a single model, and the
  flow extracts each level once, in its final stage. The three SPEF files
  of a level are copies of that extraction under each corner's name. No
  scaling between corners is applied. The threshold-voltage swaps that
  follow extraction keep every footprint and wire, but the ``*D`` entries
  of the SPEF still name the cells before the swap.
* The constraint files are written from the routed top with the clock
  tree built, so both clocks are propagated. The port delays refer to the
  clock pin of one register (``-reference_pin``), the one nearest the
  mean clock arrival at SS, TT and FF together.

The clock latency table is generated by ``make handoff`` into
``build/handoff/clock_latency.txt``. It gives the arrival of ``clk_i``
at the clock pins of the port registers of each side, read in functional
mode on the routed parasitics with one corner loaded at a time. The west
registers capture ``fft_bins_i`` and ``fft_valid_i`` or launch
``fft_align_o``, and the east registers launch ``cr_data_o`` and
``cr_valid_o`` or capture ``cr_status_i``. The arrivals count from the
clock edge at the driving cell that the constraints put on ``clk_i``
(``BUFx4_ASAP7_75t_R``), so they include that cell's delay and the 5%
derates.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``side``
     - ``west`` or ``east``
   * - ``corner``
     - SS, TT or FF
   * - ``early_ps``
     - earliest arrival at any of the side's registers, early analysis
   * - ``late_ps``
     - latest arrival at any of the side's registers, late analysis
   * - ``mean_ps``
     - mean over the registers of the midpoint between each register's
       early and late arrival
   * - ``registers``
     - number of port registers of the side

.. include:: clock_latency.rst

These figures come from the hand-off of make_signoff_10 (the top laid out
again on make_signoff_8's partitions), which is not a release. The west and
east means at SS stand 25.3 ps apart (590.5 and 615.8 ps): the top's
routed ECO centres each side's port registers on the mean clock arrival
of the top's registers, measured on the extracted parasitics one corner at
a time (the floorplan, Clock). Common-path credit ends at
``clk_i``: the chip's clock path and the block's are not shared below that
pin, so the chip's timing of a port path takes no pessimism credit inside
the block. The chip's clock must arrive at the FFT's and carrier recovery's
registers with the same offsets for the port budgets above to hold.

Gate-level latency
------------------

The gate-level simulation of the top on the final netlists of the release
build (``make gate-latency`` inside ``make signoff``; own_checks_7 in
make_signoff_4 on commit 72edc0e, release 1.0, own_checks_9 on
make_signoff_6's netlists, own_checks_10 on make_signoff_7's,
own_checks_11 on make_signoff_8's, own_checks_12 on make_signoff_9's and
own_checks_13 on make_signoff_10's) accepted 1,405 bin pairs on each subcarrier and
returned every result exactly 10 cycles later on all four subcarriers.
The run is zero-delay and keeps the identity matrix, so it shows the
pipeline's latency, not its timing.

