Castlegate-EQ checks beyond sign-off
====================================

Sign-off is the installed ``signoff`` command. These short scripts of our
own cover what it does not measure. Each fails when it cannot run (a
missing file or tool, an unread report line, a crash or a time-out), and
each has been seen to fail on a damaged input, listed under its faults.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - what it holds
   * - targets
     - ``make targets-final-LEVEL`` (CI: on the placed lane)
     - utilisation of each partition (cells, taps and macros over the
       core), channels between partitions (12 um at most), SLVT share (32%
       of logic cells at most), macro orientation and keep-outs, pin sides
       and layers, supply layers, scan chains (one clock each, 1,200 flops
       at most, no chain ending on a synchroniser's first stage)
   * - scan shift
     - ``make scan-shift-lane``, ``scan-shift-estimator``,
       ``scan-shift-top``
     - every chain of every level, traced in the final netlist from its
       ``scan_in_i`` bit to its ``scan_out_o`` bit and shifted in Icarus at
       100 MHz: the output equals the input delayed by exactly the traced
       flop count, true or inverted as traced, and no flop is on no chain
   * - four-state
     - ``make four-state``
     - the flat top netlist in Icarus after the reset sequence of the
       interface document: ``cr_valid_o``, ``fft_align_o`` and
       ``ring_valid_o`` are never X or Z over 160 core cycles
   * - gate-level latency
     - ``make gate-latency``
     - the three final netlists in Icarus with random bin pairs on all four
       subcarriers for 2,000 cycles: each result appears in its own
       subcarrier's field of ``cr_data_o`` with ``cr_valid_o``, at one
       latency that is the same on all four and at most 11 cycles
   * - flat timing
     - ``make flat-timing``
     - the three final netlists linked at the top, each partition's SPEF
       read with ``-path`` for each instance (the top's first), the top's
       constraints in functional mode; setup at SS and hold at SS and FF
       for every bus segment of the bus plan, for the whole design, inside
       each partition, and the port paths of each side (west and east,
       inputs and outputs) with and without common-path credit below
       ``clk_i``
   * - scan enable timing
     - ``make scan-enable-lane``, ``scan-enable-estimator``,
       ``scan-enable-top``
     - each final database in shift mode with its own constraints and
       SPEF: every pin past the buffer tree of ``scan_en_i`` (scan enables,
       clock gate test enables, partition pins) is timed from ``scan_en_i``
       against its own clock, setup at SS and hold at FF, with no negative
       slack. At the top it stands in for sign-off's crossing rule, which
       asks for a bound on the scan enable's pairing with the other clock

The targets check runs in CI on the placed lane. The others read final
netlists and parasitics, so they run in ``make signoff``, after the
layouts, and not in CI. The latency figures (10 cycles on every
subcarrier, spread 0) are the bench's, judged by signoff's goals.

Faults
------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - how it fails
   * - targets
     - eleven damaged lane databases and settings under ``tests/faults``
       (macro turned or loose, pin moved, chain broken, long or mixed, gate
       enable, sparse core, M6 supply, layers above M5, SLVT everywhere)
     - the named target fails (CI, ``fault_*``)
   * - scan shift
     - one chain's first scan input tied low, in the lane and the top; one
       flop's scan enable tied low in the estimator; the lane netlist
       missing
     - chain broken, bits differ, or missing file (``make
       own-check-faults``)
   * - four-state
     - ``cr_valid_o`` left undriven
     - Z in every sample (``make own-check-faults``)
   * - gate-level latency
     - lane 2 fed its bins a cycle early in the top's netlist
     - the latency differs between subcarriers (``make own-check-faults``)
   * - scan enable timing
     - the lane's constraints with the scan enable held at 0 by case
       analysis in shift mode too
     - endpoints not timed from ``scan_en_i`` (``make own-check-faults``)
   * - flat timing
     - the estimator instance bound to a module that does not exist; the
       lane SPEF cut to its first net
     - not linked, or drivers without parasitics (``make
       flat-timing-fault``)

What they leave out
-------------------

* The scan shift is zero-delay. Shift timing is signoff's (the ``shift``
  mode at SS and FF).
* The four-state run holds ``ring_valid_i`` at 0, so no ring traffic is
  simulated, and Icarus does not read the RTL (a type error in the
  receiver), so the run is on the netlist.
* The flat timing run reads the memories' typical view at both corners,
  as they have no other.
