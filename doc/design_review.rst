Castlegate-EQ design review
===========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
reported faults that they could show. A second review of the plan later
added six cases. Findings from our own model and bench runs are listed at
the end. The plan and the interface document carry every fix below. The
bench runs named in the last column are described in the test plan.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The accumulation ready was registered at the sender and again at
       the receiver. With the estimator stalled, a two-entry skid buffer
       saw ready a cycle late, took a third beat into a full station and
       lost it, and took a beat twice on release.
     - serious
     - Each station drives its ready from its own register and uses the
       downstream ready directly, so every hop's ready loop holds one
       register.
     - ``first_refresh`` and ``keep_floor`` (refresh rounds whose readouts
       meet the core's reads of the averages, every coefficient compared
       with the model); an assertion in every station that a held beat is
       never overwritten or repeated
   * - R2
     - The commit bit rode on bin 0, but the coefficient read for bin 0 had
       already gone to the old bank, so bin 0 of every commit symbol used
       old coefficients, and the first commit read unwritten memory. The
       same held for the first bin after a frame sync.
     - serious
     - The stream carries next-bin flags one beat early, and the frame
       sync leads bin 0 by two cycles, so every lane steers its read-ahead
       from registered bits. Latency stays 10.
     - every run checks each commit from bin 0 in all four subcarriers;
       ``refresh_timing`` commits on a symbol that a frame sync starts
   * - R3
     - After a reset every lane captures the same pilot, R has rank 3 at
       most after smoothing and the determinant is 0, so the first commit
       installs W from 1/0. An all-zero input does the same at any time.
     - serious
     - Diagonal loading from a register, a floor below which a bin pair
       keeps its W (counted), no refresh until every subcarrier has
       averaged four pilots, and a pilot sequence that differs between the
       pilot symbols of a frame.
     - ``first_refresh`` (identity until four pilots, then exact W);
       ``zero_input`` (all 256 bin pairs kept, ``FLOOR_COUNT`` 256)
   * - R4
     - One feed point per bump at 40 um pitch with alternating rails gave
       the top 2.9 to 3.2% of drop alone, against its 2.0% share.
     - serious
     - Each bump is a 16 um pad that feeds the M9 strap segments under it,
       and the grid is sized for 1.5 W/mm2 in the lanes.
     - the IR check of the first full sign-off at every level, with the
       committed bump map; not run yet
   * - R5
     - The refresh estimate of 8,960 cycles did not follow from its own
       count of 138 multiplies.
     - minor
     - The count is 138 x 256 / 4 = 8,832 multiplier cycles at 4
       multipliers.
     - ``workload`` prints the refresh time against the goal of 42,000 /
       ``MULTIPLIERS``
   * - R6
     - A lane's pilot overrun count had no way to the register ring.
     - minor
     - The count rides in the tag of each readout's last beat, and the
       estimator keeps a register per lane.
     - ``core_reset`` sends three pilots into full buffers and reads
       ``OVERRUN_0`` to ``OVERRUN_3`` over the ring
   * - R7
     - The two partitions' outlines assumed different cell areas, so the
       estimator would have placed at 48.5% rather than 52%.
     - minor
     - Both outlines are derived from the first synthesis.
     - the floorplan targets script in CI on the placed partitions
   * - R8
     - Clock-gate test enables tied to ``test_mode_i`` keep every gate open
       in capture, so a fault on a functional enable cannot be detected.
     - minor
     - The test enable is ``scan_en_i``.
     - the floorplan and scan targets script checks each clock gate's test
       enable net
   * - R9
     - The refresh bound assumed every multiplier busy every cycle. Taken
       one bin pair at a time the dependent chain idles the bank, and the
       refresh takes 12,300 to 14,100 cycles against 10,500.
     - serious
     - The schedule overlaps consecutive bin pairs, starting one every
       ceil(138 / ``MULTIPLIERS``) cycles and holding the intermediates of
       up to three.
     - ``workload`` (``refresh_cycles`` times ``multipliers`` against
       42,000); the schedule and its occupancy in the estimator schedule
       note
   * - R10
     - A read command sent while a lane is FILLING would collide with the
       pilot writes on the single-port buffer or return a half-new buffer.
     - medium
     - A lane holds a read command until its buffer is FULL, with one
       command outstanding.
     - ``refresh_timing`` sends a slow pilot symbol while the next read
       command arrives
   * - R11
     - With ``fft_valid_i`` low after refresh done, no symbol boundary
       comes and the next refresh overwrites the uncommitted bank.
     - medium
     - No coefficient of the next refresh is written before the commit of
       the last one has taken effect.
     - ``refresh_timing`` stops the west port after refresh done for half
       a refresh bound, then checks the committed W
   * - R12
     - A cross-term-only refresh right after reset would use an inverse
       store that was never written.
     - low
     - Cross-term-only refreshes run only after a full refresh since the
       core reset, and use only entries whose valid bit is set.
     - ``zero_input`` sets ``CROSS_ONLY`` from reset
   * - R13
     - Inverse readback over the 16-bit ring could tear across a refresh's
       write of the same entry.
     - low
     - Readback copies the 192-bit entry into a snapshot in one cycle.
     - ``first_refresh`` reads back during two full refreshes and after
       them

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - A bin pair below the floor keeps nothing: after the swap it uses the
       matrix of two refreshes ago, or unwritten memory in the first
       refresh. The estimator cannot resend the old W.
     - serious
     - The lane keeps a live-bank, keep and identity bit per bin pair. A
       keep command leaves the bin pair's live bank in place at the swap.
     - ``keep_floor`` (23 bin pairs keep their W through two commits, 7
       keep the identity)
   * - S2
     - After a core reset in mid-traffic the pilot generator restarts from
       its seed while the line does not, and no port carries the position.
       With one pilot per frame, R's signal part stays at rank 3.
     - serious
     - A frame is 16 symbols with pilots at 0, 4, 8 and 12, the sequence
       restarts at every frame, and nothing is captured before the first
       frame sync after a reset.
     - ``first_refresh`` (20 unlocked symbols first); ``core_reset``
   * - S3
     - A frame sync that cuts a capture leaves the buffer FILLING for good,
       so the estimator's read is never answered and refreshes stop.
     - serious
     - A capture cut by a new symbol is dropped, and the buffer is EMPTY
       before the new symbol is examined.
     - ``core_reset`` cuts a capture and checks that a refresh follows
   * - S4
     - The four-pilot rule delayed the commit but not the calculation, so
       one-pilot matrices went live or refresh 2 blocked for good.
     - serious
     - The first refresh calculation starts only after every subcarrier has
       averaged four pilots.
     - ``first_refresh``
   * - S5
     - A cross-term-only refresh could use an inverse that was never
       validly stored, or one from before a core reset.
     - medium
     - A valid bit per entry, cleared by a core reset and set only by an
       accepted inverse; a clear bit gives a keep command.
     - ``zero_input``, ``keep_floor``
   * - S6
     - ``fft_align_o`` has 320 ps after the edge at the FFT, and its clock
       crosses about 290 um from ``clk_i``. Balanced with the lanes, the
       register misses after clock tree synthesis, and a port latency
       setting alone would hide it.
     - serious
     - Wrong as stated. Timed from the ``clk_i`` pin while the bins are
       captured against the mean arrival, the output describes an FFT
       whose launch and capture flops sit on different clocks: clocked at
       the pin's edge, a bin launched from its unregistered butterfly
       would miss hold at our capture register by about the insertion
       delay (about 360 ps at FF). Every port budget counts from the mean
       arrival at the port registers, and ``fft_align_o`` is timed like
       every other port. What chip integration needs is to balance the
       FFT's and carrier recovery's registers to ours at little cost, so
       the flat timing run times each side's port paths with no
       common-path credit below ``clk_i`` and the integration notes give
       the latency from ``clk_i`` to each side's port registers. The early
       branch and its latency limit are withdrawn.
     - flat timing run, port paths by side (the bus plan, Budget of a
       segment)

Own findings
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - With diagonal loading, an all-zero input normalises to the identity
       and passes the determinant test, so a loss of signal rewrote every W
       near 0 instead of keeping it. With no loading, residues of the
       averages passed and wrote W = 511.
     - serious
     - The floor also keeps a bin pair whose largest diagonal entry of the
       smoothed R is at most 64 x ``LAMBDA``.
     - the model's self-check; ``zero_input``
   * - F2
     - W, scaled for an output near 256 x, saturated on mildly mixing
       channels.
     - medium
     - W is scaled for an output near 128 x, which leaves room for an
       inverse four times the nominal gain.
     - the model's self-check (equalised pilots)
   * - F3
     - A ring frame cut after its write data could not be dropped: the
       access must start at word 1 to answer in words 6 and 7 of the same
       frame.
     - low
     - The interface states that an access started by word 1 is done; a
       frame that starts too soon is dropped whole.
     - ``registers``
