Top-level testbench
===================

The testbench drives ``eq_top`` through its ports alone and checks each
output cycle against the Castlegate-EQ interface. It was written from the
interface and the reference model, without the RTL. The bench itself
(``tb/eq_tb.sv`` with ``tb/eq_tb_pkg.sv``) knows the port rules: latency,
held data, relay, alignment, ring framing and resets. What a run does, and
each coefficient and register value that it expects, comes from a case
that ``model/make_cases.py`` generates with the reference model. The cases
are committed in ``tests/cases/`` as three hex files per run (commands,
pilot symbols and coefficient sets), and each file says on its first line
that it is generated. Regenerate them with ``python3 model/make_cases.py``
after any change of ``eq_pkg::MULTIPLIERS``, since a run stops when its
case was made for another multiplier count.

How a run works
---------------

A case is a list of commands. Traffic commands queue symbols for the west
port (pilot symbols from the case's table, other symbols from a seeded
generator in the bench), and the bench plays them out with the frame sync
two cycles ahead of each frame start. Ring commands send 8-word frames at
125 MHz with one idle cycle between them, and wait for the answer. Other
commands wait for traffic marks, for a coefficient set to go live, or
assert a reset.

The checker keeps the list of coefficient sets that the case expects in
order: the identity, then the result of each refresh with kept bin pairs
carried over from the live set. For each valid input it computes the
output under the live set and under the next set. A symbol whose bins all
match both is left open, the first bin that matches only the next set
makes the next set live from bin 0 of that symbol, and any bin that
matches neither fails. So a commit must switch all four subcarriers
between the same two symbols, bin 0 included, and a mixed bank fails.

Checks made in each cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - check
   * - ``cr_valid_o``
     - exactly one result 10 cycles after each accepted input, none
       otherwise, 0 during a core reset
   * - ``cr_data_o``
     - y of all four subcarriers equal to the reference under the live or the
       next coefficient set, and held while ``cr_valid_o`` is 0
   * - ``fft_align_o[7:0]``
     - ``cr_status_i`` of 6 cycles earlier, driven with a new random value
       each cycle
   * - ``fft_align_o[15:8]``
     - lock and symbol index of the bin pair accepted 2 cycles earlier (or
       the last one before it); before lock only bits 15 to 12, which must
       be 0
   * - ``ring_valid_o``, ``ring_data_o``
     - each input word one ring cycle later, hop count decremented, words 1
       to 5 unchanged; at the target, word 6 is 1 or 2 and word 7 carries
       the read data of a done read or is unchanged; nothing during a ring
       reset, nothing of a frame that starts less than 8 cycles after a
       short one

The bench also checks its own case: a pilot table entry must land on the
frame symbol it was made for, a data symbol must not land on a pilot
symbol, and frame syncs keep their spacing. Such a failure reads "bench
case out of step". A case whose files are missing or were made for another
multiplier count fails before the design is started.

Keeping coefficients exact
--------------------------

Which pilot symbol a lane captures depends on when the estimator reads it,
and the ports do not show that. The cases use two ways around it.

* Spaced pilots. After each pilot symbol the west port is idle until the
  round that reads it is over, which the bench sees over the ring:
  ``PILOT_COUNT`` for an averaging round, ``REFRESH_COUNT`` for a refresh.
  All lanes are then EMPTY when the next pilot symbol starts, so all four
  capture it, and the model averages just those pilots. Each pilot
  symbol of a run carries new data.
* Repeated frames. For sustained traffic the bench repeats frames of four
  symbols with the same pilot data in symbol 0. All captures are then the
  same, so each refresh round averages it once per lane whatever the
  timing, and each refresh of the run is known in advance.

The estimator registers (``AVG_SHIFT``, ``LAMBDA``, ``DET_FLOOR``) are only
written before the first pilot after a reset. ``CONTROL`` is only written
while a refresh is computing, which is after the start of that round and
before the start of the next one under any reading of when a round starts.

Bounds that the interface does not give
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - value used
     - derivation
   * - reset synchroniser, either edge
     - 8 cycles (4 ring cycles)
     - two synchroniser stages and the reset distribution, with margin;
       outputs are not judged inside this window, and an input later than
       that after ``rst_ni`` rises must be accepted
   * - averaging round
     - 8,192 cycles
     - four readouts of 256 beats at one beat in four cycles, doubled
   * - refresh
     - 21,000 cycles
     - twice the interface bound of 42,000 / ``MULTIPLIERS`` (10,500 at 4)
   * - slow symbol
     - one bin every 247 cycles
     - a symbol spans 1.5 times the refresh bound, so refresh done falls
       inside it
   * - stall after refresh done
     - 5,250 cycles
     - half the refresh bound, enough for a premature round to read lane 0
       (256 beats) and write subcarrier 0 (64 bin pairs at about 35 cycles)

Runs
----

The bench check runs these eight cases, each with ``+period_ns=1`` and a
ring clock of 8 ns. Design review findings are named by their numbers in
the design review.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
     - finding
   * - ``workload``
     - Sustained traffic for power: four spaced pilots, then repeated frames
       without gaps through two full refreshes and commits, with status
       relay and ring reads throughout. It prints the four figures below.
     - R5, R9
   * - ``registers``
     - Reset value, field width and read-only behaviour of each register,
       unused addresses, frames for other nodes (hop 1, 2, 7 and 15), a
       3-word and a 7-word frame and a frame that starts too soon. The west
       port runs in parallel with gaps of up to 5 cycles, frame syncs that
       cut symbols after 1, 37 and 62 bins, and a valid bin in the cycle
       after a sync. It also measures the latency.
     - none
   * - ``ring_reset``
     - A ring reset while a write to ``LAMBDA`` is in flight (the register
       must read the old or the new value whole), valid held high across
       the release (nothing forwarded), and a write in the first ring cycle
       after a release (done whole, or not at all). Equalisation runs
       through both.
     - none
   * - ``first_refresh``
     - No capture before the first frame sync (20 unlocked symbols),
       identity until the refresh that follows four pilots in each lane,
       then exact W from bin 0. Inverse readback during two full refreshes,
       the second over entries already valid, and exact readback after
       them. A cross-term-only refresh on stored inverses. Non-default
       ``PILOT_SEED`` (0, taken as 1), ``AVG_SHIFT``, ``LAMBDA`` and
       ``DET_FLOOR``.
     - R1, R3, R13
   * - ``zero_input``
     - All-zero input after reset with ``CROSS_ONLY`` set from the start:
       the first refresh is full and keeps all 256 bin pairs at the floor
       (``FLOOR_COUNT`` 256, identity held). The following cross-term-only
       refresh finds no valid inverse and keeps all without counting. The
       signal then returns and a full refresh writes all 256 bin pairs.
     - R3, R12
   * - ``keep_floor``
     - With ``AVG_SHIFT`` 0 each readout replaces the averages, and bin
       pairs whose pilot is silent are kept at the floor. 23 bin pairs
       written by the first refresh are kept by the next two and must keep
       its W through both commits, and 7 bin pairs silent from the start
       are never written and keep the identity. A cross-term-only refresh
       then writes the kept bin pairs from their older inverse and keeps
       the 7 without one.
     - R1, R3
   * - ``refresh_timing``
     - Refresh done inside a slow symbol that a frame sync cuts: the new
       frame's symbol 0 must be the commit symbol. That symbol is a pilot
       sent with 8 idle cycles per bin, so the next read command arrives
       while it is captured. A second refresh ends inside a slow symbol
       just before a pilot. Then repeated frames, and the west port stopped
       in mid-symbol after refresh done, with lanes holding new pilots, for
       half a refresh bound; after resuming, W must be that refresh's.
     - R2, R10, R11
   * - ``core_reset``
     - Three pilots sent while all buffers are full (``OVERRUN_0`` to
       ``OVERRUN_3`` read 3), a pilot capture cut by a frame sync, and a
       refresh that still follows. Then a core reset in repeated-frame
       traffic about 300 cycles after a commit, when the spec's schedule has
       a readout and coefficient writes in flight, with a ring write in
       flight and reads during the reset (not ready). The west port and a
       ring write start in the first cycle after the release. After it: the
       identity, all registers at their reset values, no capture before the
       first frame sync, and a refresh from fresh averages.
     - R6, R2
   * - all runs
     - Latency and relay, held data, alignment, ring framing; each commit
       is checked from bin 0 in all four subcarriers.
     - R2

The cases of the second plan review map as follows: a kept bin pair keeps
its live W or the identity across later commits (``keep_floor``); pilots
restart at every frame and none is captured before the first frame sync
(``first_refresh``, ``core_reset``); a frame sync that cuts a capture does
not stop later refreshes (``core_reset``); the first refresh waits for four
pilots in each subcarrier (``first_refresh``); a cross-term-only refresh
never uses an inverse that was not stored (``zero_input``, ``keep_floor``).

Figures
-------

The workload run prints these lines, which the bench check records. The
values are from the workload run on the RTL of this landing (Verilator
5.046, ``+test=workload +period_ns=1``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - definition
   * - ``latency_cycles``
     - 10
     - west port to east port, worst subcarrier, from a single marked bin
       pair
   * - ``latency_spread_cycles``
     - 0
     - largest minus smallest over the four subcarriers
   * - ``refresh_cycles``
     - 10,186
     - from the cycle after the last bin pair of the pilot that opens the
       first refresh round to the first east-port output under the new W
   * - ``multipliers``
     - 4
     - ``eq_pkg::MULTIPLIERS``

The refresh takes 40,744 multiplier-cycles against the bound of 42,000. In
the bench check of the same RTL (``signoff run ... --only design,bench``)
the eight runs took 17.9 s of simulation together. A profile of a local
Verilator build puts about two thirds of that time in the estimator core's
partial writes of its operand selection arrays, which the simulator cannot
schedule as plain registers.

Results and misses
------------------

On the RTL of this landing, seven runs pass and ``registers`` fails. A
3-word frame that writes ``LAMBDA`` and a 7-word frame that writes
``PILOT_SEED`` both take effect, although the interface drops a frame that
ends early::

    BENCH FAIL cycle 9608: register 03 reads 0123, expected 0040 under mask ffff
    BENCH FAIL cycle 9816: register 21 reads 0789, expected ace1 under mask ffff

The frame that starts too soon after the short one is dropped as it
should be. The check stays in the bench.

The coverage check could not build the RTL at the time of writing (the
estimator core calls an impure function in a sensitivity list), so the
coverage of these runs is not known yet.

The checks were seen to fail on bad input: an RTL that still scaled W by
2^(E+14) failed all refresh runs at bin 0 of the first commit, a case with
one coefficient bit flipped failed at that bin pair after the commit, a
wrong expected ``ID`` failed its read, and a missing pilot file or a case
made for 5 multipliers stopped the run before the design was started.

Readings of the interface
~~~~~~~~~~~~~~~~~~~~~~~~~

* The reset synchroniser latency is not given, so "the first input cycle
  after the reset ends" is taken as the first accepted input, which must
  come within 8 cycles of ``rst_ni`` rising, after which no input may be
  dropped.
* When refresh done falls between two symbols, the commit symbol may be
  the next symbol or the one after it. Both pass, except in
  ``refresh_timing``, where refresh done falls inside a symbol.
* The target's outgoing hop count may be 0 or 15.
* A short frame's first words have already left the node when it ends, so
  only its effect (no access) is checked, not its output.
* When a register write takes effect in the estimator is not given. The
  cases only write the estimator registers where all readings agree.
  An earlier case that changed ``DET_FLOOR`` between refresh done and the
  commit saw the RTL use the old value in the next refresh.

Not checked
~~~~~~~~~~~

* Saturation of the overrun count (255) and of ``FLOOR_COUNT``, and the wrap
  of ``REFRESH_COUNT`` and ``COMMIT_COUNT``.
* ``STATUS[1]`` outside a refresh computation, the symbol index of
  ``TOP_STATUS``, and ``PILOT_COUNT`` and the overrun registers during
  repeated frames, where their values depend on timing.
* ``DET_FLOOR`` above 46, ``LAMBDA`` large enough to reach the top of R_l,
  and ring clock ratios other than 8.
* The accumulation and coefficient buses, back-pressure and the transfers
  in flight at a core reset, which are not visible at the ports. Their
  effect is checked through the coefficients.
* Scan and test mode, which the bench holds at 0.
