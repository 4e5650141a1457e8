Castlegate-EQ integration notes
===============================

Castlegate-EQ is delivered as one hard macro, ``eq_top``, with its two
partitions already placed inside it. These notes cover what chip
integration needs beyond the port list of the interface document.

Placement in the chip
---------------------

* The block fills the strip between the FFT on the west and carrier
  recovery on the east, at an outline of about 2.5:1. The ``fft_`` pins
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
  map that the IR analysis used is part of the hand-off. The block uses
  M1 to M7 for signals and M8 and M9 for power.

Clocks and resets
-----------------

* ``clk_i`` runs at 1.0 GHz in operation and 100 MHz in scan shift.
  ``ring_clk_i`` runs at 125 MHz and has no phase relation to ``clk_i``.
* ``rst_ni`` and ``ring_rst_ni`` may be asserted and released at any time,
  independently. Each must stay low for at least three cycles of its own
  clock, with the clock running.
* ``frame_sync_i`` is timed on ``clk_i`` with half a period of budget.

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
``DET_FLOOR`` and ``CONTROL`` at any time. ``LAMBDA``, ``DET_FLOOR`` and
``CONTROL`` take effect at the next round, and ``AVG_SHIFT`` at the next
read command.

Test
----

``test_mode_i`` and ``scan_en_i`` are static in operation (0). In scan
shift both are 1 and both clocks run at 100 MHz. Each partition's chains
come out at the top's ``scan_in_i`` and ``scan_out_o`` pins without being
joined, and the chains invert (the ASAP7 scan flop has only an inverting
output).
