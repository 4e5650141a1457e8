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
case was made for another multiplier count. Two runs, ``reset_frames`` and
``ring_release``, expect only reset values, identity results and the values
they write, so the bench builds their commands itself and they have no
case files.

The same bench serves all three levels. The lane and the estimator are
tested where they stand in the top (``dut.u_lane_0`` and
``dut.u_estimator``), so their coverage and mutants come from these runs.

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
       otherwise; no result for an input dropped by a core reset
   * - ``cr_data_o``
     - y of all four subcarriers equal to the reference under the live or the
       next coefficient set, and held while ``cr_valid_o`` is 0, in every
       cycle from cycle 32, core resets included
   * - ``fft_align_o[7:0]``
     - ``cr_status_i`` of 6 cycles earlier, driven with a new random value
       each cycle that is never 0 and never repeats the previous one; 0
       instead where the core domain was in reset in any of those 6 cycles
   * - ``fft_align_o[15:8]``
     - 0 from the cycle after the core domain enters reset until the word of
       a bin pair accepted after the reset shows; otherwise lock and symbol
       index of the bin pair accepted 2 cycles earlier (or the last one
       before it), and before lock only bits 15 to 12, which must be 0
   * - ``ring_valid_o``, ``ring_data_o``
     - each input word one ring cycle later, hop count decremented, words 1
       to 5 unchanged; at the target, word 6 is 1 or 2 and word 7 carries
       the read data of a done read or is unchanged; nothing during a ring
       reset, nothing of a frame that starts before the ring domain has
       left reset or that the interface's frame spacing rule drops
       (Register ring)

Reset timing is checked exactly as the interface gives it (section
Resets). With ``rst_ni`` falling in cycle f, inputs up to cycle f - 7 still
leave the east port and later ones do not. With ``rst_ni`` rising in
cycle c, inputs of cycles c to c + 2 are dropped and every valid input from
cycle c + 3 on must be accepted. Both halves of ``fft_align_o`` read 0
from cycle f + 4, the relayed status stays 0 through cycle c + 8, and cycle
c + 9 shows ``cr_status_i`` of cycle c + 3. A ring frame whose first word
comes less than 2 ring cycles after ``ring_rst_ni`` rises must be dropped
whole, a frame whose first word comes in the ring cycle after that must be
done, and ``ring_valid_o`` must be 0 from the third ring cycle after the
pin falls.

The bench also checks its own case: a pilot table entry must land on the
frame symbol it was made for, a data symbol must not land on a pilot
symbol, and frame syncs keep their spacing. Such a failure reads "bench
case out of step". A case whose files are missing or were made for another
multiplier count fails before the design is started.

The bench also asserts the premise of the multicycle that implement mode
puts on ``scan_en_i`` and ``test_mode_i`` (Castlegate-EQ bus plan, section
Constraint modes). Once ``clk_i`` has risen, a change of either pin must be
followed by a rising edge of ``clk_i`` at least 10 ns after the rising edge
before the change, which means that the change lies in a clock period of at
least 10 ns. Sign-off never reads implement mode, and this assertion is
what stands behind its ten-cycle paths. The runs hold both pins
at 0, so the assertion never fires in them. It guards the bench's own
stimulus and says nothing about a tester.

It was seen to fail on a scratch copy of the bench in which ``scan_en_i``
rises once, at the falling clock edge of cycle 2000. At 1 GHz every run of
that copy failed with "scan_en_i or test_mode_i changed in a clock period
of 1.000 ns, under the 10 ns of its multicycle" (run ``testpin_fault_1``).
The same copy at a 10 ns clock and an 80 ns ring clock printed no such line
in the ``registers`` case (run ``testpin_slow_1``). Both stopped later on the
averager's assertion in the estimator, with the scan enable still high. The
unchanged bench passed all eight runs (run ``testpin_pass_1``). The copy was
never committed.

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

The interface takes ``LAMBDA``, ``DET_FLOOR`` and ``CONTROL`` at the start
of a round (sections Registers and Refresh rounds). A case writes them
either before the first pilot after a reset or while a refresh is
computing, which is after the start of that round and before the start of
the next one, so they take effect in the next round.
``AVG_SHIFT`` is only written before the first pilot after a reset.

Bounds that the interface does not give
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - value used
     - derivation
   * - lock and symbol index after a core reset
     - not judged until 11 cycles after ``rst_ni`` rises, nor during the
       reset, where only the 0 of the cleared word is checked
     - the bench's frame mirror counts inputs from the cycle in which
       ``rst_ni`` rises, while the core takes them from 3 cycles later
   * - ring access after a core reset
     - must be done from 40 cycles after the core domain leaves reset
     - the interface allows not ready for 2 cycles, and 40 is the margin
       that ``reset_frames`` leaves
   * - averaging round
     - 8,192 cycles
     - four readouts of 256 beats at one beat in four cycles, doubled
   * - refresh
     - 42,000 cycles
     - twice the interface bound of 42,000 / ``MULTIPLIERS`` (21,000 at 2)
   * - slow symbol
     - one bin every 493 cycles
     - a symbol spans 1.5 times the refresh bound, so refresh done falls
       inside it
   * - stall after refresh done
     - 10,500 cycles
     - half the refresh bound, enough for a premature round to read lane 0
       (256 beats) and write subcarrier 0

Runs
----

The bench check makes these ten runs, each with ``+period_ns=1`` and a
ring clock of 8 ns. The lane's and the estimator's configurations make the
first eight, since ``reset_frames`` and ``ring_release`` exercise only the
top's ring node, crossing and edge stations. Design review findings are named by their numbers in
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
       header-only, a 3-word and a 7-word frame and a frame that starts too
       soon. The west port runs in parallel with gaps of up to 5 cycles,
       frame syncs that cut symbols after 1, 37 and 62 bins, and a valid bin
       in the cycle after a sync. It also measures the latency.
     - none
   * - ``ring_reset``
     - A ring reset while a write to ``LAMBDA`` is in flight (the register
       must read the old or the new value whole), valid held high across
       the release (nothing forwarded), and a write that starts in the
       ring cycle of the release (dropped whole, so ``AVG_SHIFT`` keeps its
       value). Equalisation runs through both.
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
       signal then returns and a full refresh writes all 256 bin pairs,
       three of them with signal in r3 alone, which only the diagonal
       entry R33 shows.
     - R3, R12
   * - ``keep_floor``
     - With ``AVG_SHIFT`` 0 each readout replaces the averages, and bin
       pairs whose pilot is silent are kept at the floor. 23 bin pairs
       written by the first refresh are kept by the next two and must keep
       its W through both commits, and 7 bin pairs silent from the start
       are never written and keep the identity. A cross-term-only refresh
       then writes the kept bin pairs from their older inverse and keeps
       the 7 without one. A full refresh with ``LAMBDA`` 1 and
       ``DET_FLOOR`` 63 runs on nearly singular R: blocks of equal bin
       pairs give every determinant length from 2^1 to 2^38, some d round
       to zero or below and are floored, and W saturates. A last full
       refresh with ``LAMBDA`` 29,000 runs on blocks of three bin pairs
       that carry three of the four Hadamard sign patterns at nearly full
       scale. R_l is then close to a multiple of I, d reaches 2^44 and
       2^45 (e of 44 and 45), and two of those inverse entries are read
       back after the commit.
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
       refresh that still follows. Then two refreshes in repeated-frame
       traffic, so that both coefficient banks hold W, and a core reset
       about 300 cycles after the second commit, when the spec's schedule
       has a readout and coefficient writes in flight, with a ring write in
       flight and reads during the reset (not ready). The west port and a
       ring write start in the first cycle after the release. After it: the
       identity over bank words that are not zero, all registers at their
       reset values, no capture before the first frame sync, and a refresh
       from fresh averages.
     - R6, R2
   * - ``reset_frames``
     - Ten core resets under a valid bin pair in every cycle, each with a
       write to ``PILOT_SEED`` or ``LAMBDA`` of 2 to 6 words, so that the
       frame ends at each of words 1 to 5. In the first five the frame is
       sent while the core domain is in reset. In the other five
       ``rst_ni`` falls 0.63 ns after the ring edge that takes word 1.
       From 40 cycles after the core domain leaves reset, a read of the
       register (its reset value), a write and a read of the written value
       must all be done. Each reset also drives the relay and held-data
       checks around f + 4 and c + 8.
     - none
   * - ``ring_release``
     - Ring resets of 3, 4, 5 and 6 ring cycles with the core running. A
       write to ``DET_FLOOR`` starts in the first ring cycle out of reset,
       2 ring cycles after ``ring_rst_ni`` rises, and must be done, and a
       read must then return the written value.
     - none
   * - all runs
     - Latency and relay, held data, alignment, ring framing, exact reset
       timing; each commit is checked from bin 0 in all four subcarriers.
     - R2

The cases of the second plan review map as follows: a kept bin pair keeps
its live W or the identity across later commits (``keep_floor``); pilots
restart at every frame and none is captured before the first frame sync
(``first_refresh``, ``core_reset``); a frame sync that cuts a capture does
not stop later refreshes (``core_reset``); the first refresh waits for four
pilots in each subcarrier (``first_refresh``); a cross-term-only refresh
never uses an inverse that was not stored (``zero_input``, ``keep_floor``).
The sixth case, the clock latency of the alignment register that drives
``fft_align_o``, is a timing case rather than a bench case. It is planned
for the flat timing run after the clock tree, which reports the latency
from ``clk_i`` to that register at SS and the output's slack against its
650 ps budget counted from the clock at the pin; no run has made it yet.

Figures
-------

The workload run prints these lines, which the bench check records. The
values are from run ``tb_top`` (``signoff run signoff/eq_top.toml --only
lock,design,bench,coverage,mutants -j 2``) on the frozen RTL with
Verilator 5.046, and equal those of the earlier run ``mut3_top``.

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
     - 18,570
     - from the cycle after the last bin pair of the pilot that opens the
       first refresh round to the first east-port output under the new W
   * - ``multipliers``
     - 2
     - ``eq_pkg::MULTIPLIERS``

The refresh takes 37,140 multiplier-cycles against the bound of 42,000.
The eight runs took 6.6 s of simulation together in that run,
against the limit of 40 s. With ``reset_frames`` and ``ring_release``
added, the ten runs took 8.2 s in run ``after_mend`` on the RTL of commit
714a5f9, of which the two new runs took 0.16 s and 0.03 s. The eight runs
before they were added took 7.4 s in run ``before_pre`` on the RTL of
commit b1f59a7. Both runs are ``signoff run signoff/eq_top.toml --only
design,bench`` on a machine busy with layout runs.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all
     - mutants, control
     - run
   * - top
     - 99.6 % (1149 of 1154)
     - 98.8 % (484 of 490)
     - 28 of 30
     - 19 of 20
     - ``tb_top``
   * - lane
     - 100 % (210 of 210)
     - 100 % (106 of 106)
     - 30 of 30
     - 20 of 20
     - ``tb_lane``
   * - estimator
     - 99.3 % (682 of 687)
     - 98.1 % (258 of 263)
     - 30 of 30
     - 17 of 20
     - ``tb_estimator``

The bars are 90 % of lines and branches, 85 % of all mutants and 70 % of
those in control logic. Runs ``base_NAME`` and ``tb_NAME`` are ``signoff
run signoff/eq_NAME.toml --only lock,design,bench,coverage,mutants -j 2``
at the start and at the end of this revision. Bench, cases and RTL are
those of the earlier runs ``mut3_NAME``, and all gave the same figures.
CI runs the same checks on every landing.

One coverage exclusion stands, in the lane and top configurations: the
branch of the pilot buffer that drops a partial capture at the bin 0 of a
non-pilot symbol. A capture is cut only by a frame sync, and the symbol
that a frame sync starts is always a pilot symbol, so no input reaches it.

Lines and branches that are reachable but not reached, without exclusion:

* the saturation arms of the multiplier slice's s24 and s18 outputs and the
  negative saturation of the smoothing shifters, which no case drives;
* the coefficient shift for z below -51, which needs a stored exponent
  below -64;
* the test-mode arm of the reset synchroniser, since no run sets
  ``test_mode_i``.

Surviving mutants
~~~~~~~~~~~~~~~~~

Six mutants survive: 96, 101 and 102 of the estimator's control draw
(``tb_estimator``), and 12 and 20 of the top's full draw and 107 of its
control draw (``tb_top``). The top's draw in run ``top_full_5`` also left
control mutant 93, which the check proved equivalent in ``top_full_3``.
On the RTL with the estimator's reset registered per unit, the top's
draw (CI run of commit 1dd35f6) leaves the same four survivors (13, 20, 93
and 107), the clock gate's test enable numbered 13 in place of 12. The lane has
none. We worked each one out from
the interface, the RTL and the mutated netlist of the check, and found no
port-level test that can catch any of them.

* 101, 102, 12 and 93 are equivalent for every input at two multipliers.
  The check's proof leaves the first three undecided.
* 20 changes logic that no input reaches.
* 96 and 107 change only when something happens, by a few cycles, where
  the interface gives no cycle. A check of that cycle would have to take
  it from the RTL.

An earlier draw (run ``mut3_estimator_before``) also left bit 0 of the S18
case label of slice 1's start value inverted. No input catches it at two
multipliers, since slice 1 never issues format 4 (``uses_format(1)`` is
0x29). The current draw does not hold it.

To measure how far the runs reach the changed logic, we bound monitors
into the RTL of a scratch build (``tests/probes/mutant_reach.sh``, an own
probe and no part of the bench). Run ``reach_1`` is that probe on the
eight cases of this revision. The table gives its figures summed over
the eight runs.

.. list-table::
   :header-rows: 1

   * - monitor
     - count in ``reach_1``
     - survivor
   * - cycles in which lane 0's accumulation station holds a beat
     - 0 (lanes 1 to 3: 120, 280 and 400)
     - 20
   * - freeze cycles of the compute core
     - 0, over 81 starts
     - 12
   * - cycles in which the receiver waits for the last beat of a readout
     - 0
     - 107
   * - cycles with ``flight_q`` at 1 outside the flight state
     - 0
     - 101
   * - idle cycles in which bit 0 of the subcarrier index could be cleared,
       and of those, cycles in which the core is busy
     - 11,141 and 0
     - 102
   * - least cycles from lane 3's last coefficient word to its swap
     - 14
     - 96
   * - refreshes whose commit symbol a done 11 cycles earlier would move
     - 0 of 20
     - 96

The monitors were seen to count on a scratch copy of the RTL with a
one-cycle freeze in every period of the schedule, the averager's sample
register released one cycle late and ``flight_q`` reset to 1. In
``first_refresh`` they gave 792 freeze cycles, 420 held cycles at lane 0,
28 cycles of waiting at a last beat and 30,099 cycles of ``flight_q`` at 1
outside the flight state, and the run still passed (run ``reach_bad_1``).
The index monitor of 102 and the commit-symbol monitor of 96 were not seen
to count, since no copy drove them.

.. list-table::
   :header-rows: 1

   * - mutant (run, number)
     - outcome
   * - ``flight_q == 1`` inverted in the round sequencer
       (``tb_estimator`` 96)
     - Not caught, and no check from the interface can catch it. The
       comparison feeds the state, refresh done, commit pending and full
       done alike, so the round leaves the flight state in its first cycle,
       and refresh done, ``REFRESH_COUNT``, ``STATUS`` and the commit all
       come 11 cycles earlier. The last coefficient word of a refresh is bin
       63 of subcarrier 3 and goes to lane 3. Lane 3 chooses the bank when its
       station hands the word over and writes it on the next edge. In
       ``reach_1`` the swap reached lane 3 at least 14 cycles after that
       hand-over, so with the mutant it still comes 3 cycles after it,
       after the write. The coefficient bus never
       stalls, so no input shortens that. The words for lanes 0 to 2 leave
       during the earlier subcarriers. Every commit therefore carries the
       exact W, and the mutant meets the interface. Only the cycle of refresh
       done changes, which the interface does not give (it bounds the
       refresh from above only). The commit symbol moves only when a symbol
       ends in the 11 cycles before the real refresh done and a valid bin
       pair follows before the next symbol end. Both choices of commit
       symbol obey the interface.
   * - commit pending set whenever ``flight_q`` is 1, in any state
       (``tb_estimator`` 101)
     - Equivalent. ``flight_q`` is cleared by reset, loaded with 12 on entry
       to the flight state, counts down only in that state and leaves it
       at 0. It is 1 only in the last flight cycle, where commit pending is
       set anyway.
   * - subcarrier index bit 0 cleared in the idle state while refresh is
       enabled and the pilots are ready (``tb_estimator`` 102)
     - Equivalent. The change acts only in the idle state, where the round
       waits for the commit of the last refresh. The index is set to 0 when
       a refresh round starts. Only the compute core and the coefficient
       writer read it, both only while the core is busy, and the core is
       busy only inside a refresh round.
   * - ``!in_flight_q[0]`` stuck at 1 in the smoother's sums-complete
       flag (``tb_top`` 93, run ``top_full_5``)
     - Equivalent at two multipliers. The flag is read only where the
       schedule enters slot 0, to freeze it until the sums of the bin pair
       are complete. ``in_flight_q[0]`` is 1 only in the cycle after a
       granted average read. The three reads of a bin pair are set up in
       slot 5 (``READ_SLOT`` at an initiation interval of 69) and are
       granted within five cycles, because the averager's write takes the
       port at most every fourth cycle. Slot 0 comes 64 slots after slot 5, so
       the bit is always 0 there and the mutant changes no freeze.
   * - test enable of slice 1's clock gate stuck at 1
       (``tb_top`` 12)
     - Equivalent at two multipliers. Slice 1's clock then also runs while
       the schedule is frozen or the core is idle. A freeze at two
       multipliers needs an inverse-store grant to be missing for 58 cycles
       (a readback copy takes one cycle, and copies come at most once per
       ring frame, 72 cycles apart), the writer to take a result 4 cycles
       late (the one read command per subcarrier delays it by one cycle), or
       the averages of a bin pair to be unread after 64 cycles (the averager
       writes at most every fourth cycle). None of these can happen. While
       the core is idle the slice computes on the operands of the held slot.
       After a start, the first 64 cycles serve only bin pairs whose valid
       bits are clear, and each sum starts from its first product, so
       nothing of the idle cycles reaches a result, an inverse or a
       register. The check sets aside a mutant that shows only when a test
       pin rises, but on the top its analysis of this one does not finish.
   * - ``skid_valid_d`` of lane 0's accumulation station stuck at 0
       (``tb_top`` 20)
     - Not caught, and no input reaches it. The mutant drops a beat that
       lane 0's station accepts while its main entry is held. Lane 0 is
       read first in every round. A refresh round computes subcarrier k only
       after the readout of lane k has been averaged, and a round starts
       only after the last result of the round before it, so the compute
       core never reads averages during lane 0's readout. The averager then
       takes a sample every four cycles, the receiver is ready for every
       beat and no station on the bus holds one. The same mutant in lanes 1
       to 3 would be caught, since their stations hold beats in every
       refresh round.
   * - ``accept`` stuck at 1 in the overrun update of the receiver
       (``tb_top`` 107)
     - Not caught, and no check from the interface can catch it. The overrun
       register is then also written in the cycles in which the receiver
       waits for the last beat of a readout. The receiver waits only while
       the sample register is not free, and then the bus already holds the
       last beat (all 28 waits of ``reach_bad_1``), so the register takes the
       right count a few cycles early. The receiver waits at a last beat only
       when the core's average reads delay the last sample, a few cycles at
       most, and it did so at no last beat of ``reach_1``. The interface does not say in which cycle a readout ends,
       so no ring read can be placed in those cycles.

Results and misses
------------------

On the frozen RTL all eight runs pass with no mutant (run ``tb_top``, 12
of 12 bench items, and the bench items of ``tb_estimator`` and
``tb_lane``). No run was added for the surviving mutants, because no
check taken from the interface can catch them (see Surviving mutants).
The one check added since is the test pins' assertion (Checks made in
each cycle), which all eight runs pass (run ``testpin_pass_1``) with the
estimator's reset registered inside the estimator. The 3-word and 7-word frames of ``registers``, which
failed on an earlier landing, now pass under the interface's rule that an
access started by word 1 is still done.

The reset checks of ``cr_data_o`` and ``fft_align_o`` and the runs
``reset_frames`` and ``ring_release`` were run on the RTL of commit
b1f59a7 and on that of commit 714a5f9, which changes only the top's east
and west stations, ring crossing and ring node.

.. list-table::
   :header-rows: 1

   * - run
     - b1f59a7 (run ``after_pre``)
     - 714a5f9 (run ``after_mend``)
   * - ``reset_frames``
     - fails. With ``rst_ni`` falling in cycle 204, ``cr_data_o`` changes
       with ``cr_valid_o`` low in cycle 208 and the relay shows
       ``cr_status_i`` of cycle 202 there. With ``rst_ni`` rising in cycle
       240, the relay shows ``cr_status_i`` of cycle 242 in cycle 248.
       The read, write and read of ``PILOT_SEED`` after the release all
       return not ready (cycles 352 to 496).
     - passes
   * - ``ring_release``
     - fails. The write at each of the four releases returns not ready
       (cycles 216, 408, 608 and 816), and ``DET_FLOOR`` still reads 0x10.
     - passes
   * - the other eight runs
     - fail in cycle 71, where the relay shows ``cr_status_i`` of cycle 65,
       8 cycles after the power-up release
     - pass

A scratch copy of the bench with a ring reset after each ``reset_frames``
scenario and no error limit (run ``reset_frames_scratch_1``, never
committed) showed on b1f59a7 that each of the ten scenarios fails on its
own: all three accesses after every release returned not ready. It also
printed that ``rst_ni`` fell 0.630 ns after the ring edge that took word 1
in the five timed scenarios. The same build had the reset of the west
station's alignment register removed, and ``core_reset`` then failed the
zero check of the alignment word at f + 4 ("fft_align_o[15:8] is 81,
expected 0 until a bin pair accepted after the core reset").

The checks added with the previous revision were seen to fail on bad
input. A copy
of the RTL whose two reset synchronisers were bypassed outside test mode
(the test-mode select inverted) failed ``core_reset`` with results missing
from cycle f - 7 and early results after the release ("cr_valid_o for an
input of cycle 45105 that the core reset should have dropped"), and
failed ``ring_reset`` with the release frame forwarded ("ring_valid_o is
1 where the node should forward nothing"). The new stimulus in
``keep_floor``, ``zero_input`` and ``core_reset`` was judged by the mutant
check: it catches the estimator mutants that forced e to at least 14 and
that read R01 for R33 in the no-signal test, and the lane mutant that let
the identity path add the carries of a stored word.

The strong-loading refresh of ``keep_floor`` adds no new kind of check.
Its W is judged by the east-port check, its inverse entries by two
readbacks after the commit and its floor count by a ``FLOOR_COUNT`` read.
Each was seen to fail once. Estimator mutant 2 (e of 44 for d of 2^45)
failed it at the commit symbol ("east port subcarrier 0 symbol 40 bin 1
input e2def6e8: expected ... fcfef037ef (set 6), got 00c04ff404"). A
scratch copy of the case with bit 0 of the stored E flipped in the
expected entry (0, 1), and with the expected ``FLOOR_COUNT`` raised by
one, failed with "inverse entry 01 copied as 1/0db29...,
expected 1/0da29..." and "register 06 reads 010a, expected 010b". The
copy was never committed.

Earlier checks were seen to fail on bad input when the bench was first
written: an RTL that still scaled W by 2^(E+14) failed all refresh runs at
bin 0 of the first commit, a case with one coefficient bit flipped failed
at that bin pair after the commit, a wrong expected ``ID`` failed its read,
and a missing pilot file or a case made for 5 multipliers stopped the run
before the design was started.

Readings of the interface
~~~~~~~~~~~~~~~~~~~~~~~~~

* "The core domain leaves reset 3 cycles after ``rst_ni`` rises" is read
  as: the input of the third cycle after the one in which the pin rises is
  the first one accepted. The ring domain is read the same way with 2 ring
  cycles, and entry into reset with the same counts.
* A short frame's first words have already left the node when it ends, so
  only its effect is checked, not its output.

Not checked
~~~~~~~~~~~

* Saturation of the overrun count (255) and of ``FLOOR_COUNT``, and the wrap
  of ``REFRESH_COUNT`` and ``COMMIT_COUNT``.
* ``STATUS[1]`` outside a refresh computation, the symbol index of
  ``TOP_STATUS``, and ``PILOT_COUNT`` and the overrun registers during
  repeated frames, where their values depend on timing.
* ``LAMBDA`` large enough to reach the top of R_l (the strong-loading
  refresh keeps R_l below 2^23), determinant exponents 39 and 43, which
  no case reaches (the two refreshes of ``keep_floor`` give 1 to 38 and 40,
  41, 42, 44 and 45), and ring clock ratios other than 8.
* The exact cycle of refresh done, which the interface does not give, so
  the survivor that moves it stays.
* Which symbol is the commit symbol (the interface, section Commit), except
  at the first commit of ``refresh_timing``. Elsewhere the bench does not
  see the cycle of refresh done, and takes the new set from whichever
  symbol first shows it within the wait of its case.
* The refresh bound counted from the commit of the previous refresh (the
  interface, section Refresh rounds). ``refresh_cycles`` is taken only for
  the first refresh of ``workload``, which no refresh precedes. Later
  refreshes only have to end within the bench's own bounds.
* The accumulation and coefficient buses, back-pressure and the transfers
  in flight at a core reset, which are not visible at the ports. Their
  effect is checked through the coefficients.
* A ring access in flight while a core reset ends (``core_reset``) may
  read done or not ready (the rule is the interface's, section Register
  ring), and no run sends one between 2 and 40 cycles after the core
  domain leaves reset, where the interface asks for done.
* The hop count that the target forwards, which the interface gives as 15
  (section Register ring). The bench accepts 0 there as well.
* In ``reset_frames``, ``rst_ni`` falls 0.63 ns after the ring edge that
  takes word 1 and at no other offset, and the frame is a write. In
  ``ring_release`` the access at the release is a write, not a read.
* The first frame after the power-up reset starts no sooner than 6 ring
  cycles after ``ring_rst_ni`` rises, so only ``ring_release`` checks an
  access in the first ring cycle out of reset.
* In ``reset_frames`` no frame sync is sent, so the cleared alignment word
  is checked with the lock bit set only in ``core_reset``.
* Scan and test mode, which the bench holds at 0.

Gate-level latency
------------------

The requirements ask that a gate-level simulation of the top on the final
netlists shows the same latency on all four subcarriers, at most 11
cycles. We simulate ``eq_top`` in Icarus on three netlists (the lane's,
placed four times, the estimator's and the top's), with the kit's SS cell
models and the memory models, and measure the latency of every accepted bin
pair on every subcarrier from that subcarrier's own field of ``cr_data_o``.
The netlist paths are arguments, so the same run reads the final netlists
when they exist.

* ``tb/gate_latency_tb.v`` holds both reset pins low for 40 cycles, waits
  16 cycles after the release, drives 2,000 cycles of random bin pairs and
  ends with 40 idle cycles. ``fft_valid_i`` is high in three cycles of four,
  with a gap of 11 cycles or more now and then. The bench logs the west and
  east ports in every cycle.
* ``frame_sync_i`` stays low, so no symbol is a pilot, no refresh starts
  and every bin pair keeps the identity (y = 4 r, Castlegate-EQ interface,
  section Bin pairs and results). The top byte of each subcarrier (r0)
  carries the count of accepted inputs, so a result differs from those of
  the 255 inputs before it.
* ``scripts/gate_latency.py`` looks for the result of each input in the
  subcarrier's field within 40 cycles. Its latency is the count of cycles
  from the input to the first cycle that shows it.

The check fails in any of these cases:

* An input has no result on some subcarrier.
* The latency of a subcarrier varies, the four differ, or the latency
  exceeds 11 cycles.
* A result shows while ``cr_valid_o`` is 0, ``cr_valid_o`` is 1 in a cycle
  without an input that latency earlier, or ``cr_valid_o`` is unknown after
  the core leaves reset.
* ``cr_data_o`` changes while ``cr_valid_o`` is 0.
* A netlist, the testbench or a tool is missing, a step times out, or a
  line of the simulation log is not understood.

The report also states whether the latency equals the 10 cycles of the
interface, but only the limit of 11 decides. Run it with ``make
gate-latency`` and its fault with ``make fault-gate-latency``. Both take
``NETLIST_lane``, ``NETLIST_estimator`` and ``NETLIST_top``.

Figures
~~~~~~~

Run ``gate_latency_1`` is ``make gate-latency
NETLIST_estimator=build/estimator/1_synth.v NETLIST_top=TRIAL/1_synth.v``
on the lane's final netlist, the estimator's synthesis netlist and a trial
synthesis netlist of the top (in build folder TRIAL), since the
estimator's and the top's final netlists are not built yet. It gave:

.. list-table::
   :header-rows: 1

   * - subcarrier
     - latency (cycles)
     - results compared
     - with ``cr_valid_o`` = 1
     - missing
   * - 0
     - 10
     - 1,405
     - 1,405
     - 0
   * - 1
     - 10
     - 1,405
     - 1,405
     - 0
   * - 2
     - 10
     - 1,405
     - 1,405
     - 0
   * - 3
     - 10
     - 1,405
     - 1,405
     - 0

``cr_valid_o`` was 1 in 1,405 cycles for 1,405 accepted inputs, and the
run ended with GATE LATENCY PASS. It took 179 s on one core (16 s to build,
161 s of simulation).

The fault of run ``gate_latency_fault_1`` (``make fault-gate-latency``
with the same netlists) feeds lane 2 the bins of its slot from lane 1's
input, a cycle ahead of lane 1's station, while its valid still comes
through the station. Subcarrier 2 then showed 1,033 results at 9 cycles and
missed the 372 inputs that were not followed by a valid bin pair, the
other subcarriers stayed at 10, and the check failed with "the latency
differs between subcarriers: 9, 10". It took 164 s.

What it leaves out
~~~~~~~~~~~~~~~~~~

* The run is zero-delay. Timing is the sign-off's.
* W stays the identity, so the multipliers see only the entries 256 and 0.
  The latency path does not depend on W, but a wrong product under another
  W would not be seen here.
* No frame sync, pilot, refresh, commit, ring access or scan shift is
  simulated, and the reset is applied once.
* The fault names the nets of the top's synthesis netlist
  (``lane_stream_east``). On a netlist whose nets have other names the
  damage step stops with "changed nothing" instead of running the check.
* Neither run has read the final netlists of the estimator and the top.
