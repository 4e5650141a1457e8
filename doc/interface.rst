Castlegate-EQ interface
=======================

Castlegate-EQ equalises four digital subcarriers of one line port. Every
cycle it takes one bin pair per subcarrier from the FFT on the west edge,
applies a 4x4 real coefficient matrix per subcarrier and bin pair, and
drives the four results to carrier recovery on the east edge, exactly 10
cycles later. The coefficients are estimated from pilot symbols inside the
block. This document gives everything that is visible at the ports and
registers, in enough detail to verify the block from it. The partition
ports are given at the end for the integration of the levels.

All numbers are two's complement unless marked unsigned. We write
``x >>> n`` for an arithmetic shift right (rounding towards minus
infinity), ``rnd(x, n) = (x + 2^(n-1)) >>> n`` for rounding half up,
and ``sat(x, w)`` for clamping to the range of a signed w-bit number.

Clocks and ports
----------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - description
   * - ``clk_i``
     - 1
     - in
     - core_clk
     - main clock, 1.0 GHz (scan shift 100 MHz)
   * - ``rst_ni``
     - 1
     - in
     - async
     - core reset, active low, synchronised inside
   * - ``frame_sync_i``
     - 1
     - in
     - core_clk
     - frame start, two cycles ahead of bin 0 of the frame
   * - ``fft_bins_i``
     - 128
     - in
     - core_clk
     - one bin pair per subcarrier
   * - ``fft_valid_i``
     - 1
     - in
     - core_clk
     - ``fft_bins_i`` holds a bin pair
   * - ``fft_align_o``
     - 16
     - out
     - core_clk
     - relayed carrier-recovery status and own alignment word
   * - ``cr_data_o``
     - 160
     - out
     - core_clk
     - equalised bin pairs of the four subcarriers
   * - ``cr_valid_o``
     - 1
     - out
     - core_clk
     - ``cr_data_o`` holds results
   * - ``cr_status_i``
     - 8
     - in
     - core_clk
     - carrier-recovery status, relayed to ``fft_align_o[7:0]``
   * - ``ring_clk_i``
     - 1
     - in
     - ring_clk
     - register ring clock, 125 MHz, asynchronous to ``clk_i``
   * - ``ring_rst_ni``
     - 1
     - in
     - async
     - ring reset, active low, synchronised inside
   * - ``ring_data_i``, ``ring_valid_i``
     - 16, 1
     - in
     - ring_clk
     - register ring, upstream
   * - ``ring_data_o``, ``ring_valid_o``
     - 16, 1
     - out
     - ring_clk
     - register ring, downstream
   * - ``scan_en_i``
     - 1
     - in
     - static
     - scan shift enable; also the test enable of every clock gate
   * - ``test_mode_i``
     - 1
     - in
     - static
     - scan test mode; bypasses the reset synchronisers
   * - ``scan_in_i``, ``scan_out_o``
     - ``eq_pkg::SCAN_CHAINS``
     - in, out
     - both
     - scan chains

A cycle below is a ``clk_i`` cycle. An input is sampled at the rising edge
that ends its cycle, and an output changes just after a rising edge.

Bin pairs and results
---------------------

Subcarrier k (0 to 3) occupies ``fft_bins_i[32k+31:32k]`` and
``cr_data_o[40k+39:40k]``. A bin pair b (0 to 63) of a subcarrier is the
real vector r = (r0, r1, r2, r3) = (re Y(b), im Y(b), re Y(-b), im Y(-b)),
8 bits each. Component i lies in bits ``[31-8i:24-8i]`` of the subcarrier's
field. The result y = (y0, y1, y2, y3) has 10 bits per component, with
component i in bits ``[39-10i:30-10i]``.

For every valid input cycle there is exactly one cycle with
``cr_valid_o`` = 1, 10 cycles later, for all four subcarriers alike::

    y_i = sat(rnd(W_i0 r0 + W_i1 r1 + W_i2 r2 + W_i3 r3, 6), 10)

W is the live coefficient matrix of that subcarrier and bin pair: 16 signed
10-bit entries with 8 fraction bits (256 is 1.0). Until the first commit
after a core reset, and for a bin pair that has kept its matrix since then,
W is the identity (W_ii = 256), so y = 4 r. When ``cr_valid_o`` is 0,
``cr_data_o`` holds its last value.

Symbols and frames
------------------

A symbol is 64 valid bin pairs, bins 0 to 63 in order. Cycles with
``fft_valid_i`` = 0 may fall anywhere and do not count. A frame is 16
symbols. When ``frame_sync_i`` is 1 in cycle t, the bin pair in cycle t+2
has ``fft_valid_i`` = 1 and is bin 0 of symbol 0 of a new frame, whatever
was in progress. The cycle t+1 may hold a valid bin pair of the old symbol.
Without a frame sync, symbol 15 is followed by symbol 0 of the next frame.
``frame_sync_i`` is never 1 in two cycles less than three apart.

The frame is locked from the first frame sync after a core reset. Until
then, the first valid bin pair after the reset is bin 0 of symbol 0. Symbols
0, 4, 8 and 12 of a locked frame are pilot symbols. No symbol is a pilot
symbol before the first frame sync after a core reset. A symbol cut short
by a frame sync ends there.

Pilot sequence
--------------

The pilot of a bin pair is x = (x0, x1, x2, x3) with each component +1 or
-1, one vector per subcarrier. It comes from a 16-bit register s that is
loaded with ``PILOT_SEED`` (0 is taken as 1) at the start of every frame.
For each valid bin pair of a pilot symbol, bit ``s[4k+3-i]`` gives x_i of
subcarrier k (1 means -1), and then s advances 16 steps::

    step: s = {s[14:0], s[15] ^ s[13] ^ s[12] ^ s[10]}

So the four pilot symbols of a frame differ, and every frame repeats them.

Coefficient estimation
----------------------

Each lane captures the autocorrelation R = r r^T (10 distinct entries) and
the cross term C = x r^T (16 entries) of every bin pair of one pilot symbol
into its pilot buffer. The estimator reads the buffers over the
accumulation bus, averages R and C over pilot symbols, smooths across
bins, inverts, forms W = C R^-1 and writes W into the lanes' next bank.
The commit then switches all four lanes between the same two bin pairs.

Pilot buffer
~~~~~~~~~~~~

A lane's buffer is EMPTY, FILLING, FULL or READING.

* EMPTY: when bin 0 of a pilot symbol arrives, the lane goes to FILLING and
  stores bins 0 to 63. After bin 63 it is FULL.
* FILLING: when bin 0 of any symbol arrives before bin 63 of the captured
  one, the partial capture is dropped and the buffer is EMPTY again before
  the new symbol is examined, so a new pilot symbol is captured from its
  bin 0.
* FULL: a read command moves it to READING. A read command that arrives
  while the buffer is EMPTY or FILLING is held until the buffer is FULL.
* READING: the lane sends 256 beats (bins 0 to 63, four beats each). When
  the last beat has been accepted, the buffer is EMPTY.

A pilot symbol whose bin 0 finds the buffer FULL or READING is skipped and
adds one to the lane's overrun count (8 bits, saturating at 255, cleared by
a core reset).

Entry order and sample formats, per bin pair:

* R entries e = 0 to 9 are (0,0), (0,1), (0,2), (0,3), (1,1), (1,2), (1,3),
  (2,2), (2,3), (3,3); R_ij = r_i r_j, signed 17 bits.
* C entries e = 4i + j, C_ij = x_i r_j, signed 9 bits.

Readout beats
~~~~~~~~~~~~~

Beat t (0 to 3) of bin b carries 128 bits of a 512-bit word: bits
``[128t+127:128t]``. R entry e lies in bits ``[17e+16:17e]`` (bits 170 to
255 zero) and C entry e in bits ``[256+9e+8:256+9e]`` (bits 400 to 511
zero). The tag is ``{overrun[7:0], bin[5:0], beat[1:0]}``; overrun is the
lane's count on the last beat (bin 63, beat 3) and 0 on the others.

Averages
~~~~~~~~

The estimator keeps, for each subcarrier k and bin b, averages A of the 26
entries with 6 fraction bits: R averages signed 24 bits, C averages signed
16 bits. Let X be a sample entry and X6 = X * 64. With n_k the number of
readouts of lane k averaged since the core reset (saturating at 15) and s
= ``AVG_SHIFT``::

    A = X6                         when n_k = 0
    A = A + ((X6 - A) >>> s)       otherwise

Every bin pair of a readout is averaged, then n_k counts up by one.

Smoothing and loading
~~~~~~~~~~~~~~~~~~~~~

For bin b the smoothed sums are S = A[b-1] + A[b] + A[b+1] over the bins
that exist (bins 0 and 63 take two). Then::

    R_l = S_R + 64 * LAMBDA * I        (LAMBDA unsigned, R_l fits 24 bits)
    C_s = S_C                          (signed 18 bits)

Normalisation
~~~~~~~~~~~~~

Let m be the largest diagonal entry of R_l. If m = 0, take p = 0, else p =
floor(log2 m). With sh = 22 - p, every entry is ``a = sat(R_l << sh,
24)``, so the largest diagonal lies in [2^22, 2^23).

Multiplier operands are signed 24 bits and products signed 48 bits. All
steps below are exact integer arithmetic in that order.

Minors and determinant
~~~~~~~~~~~~~~~~~~~~~~

For each column pair (j, l) in the order (0,1), (0,2), (0,3), (1,2), (1,3),
(2,3)::

    s_jl = sat(rnd(a_0j a_1l - a_0l a_1j, 23), 24)     rows 0 and 1
    c_jl = sat(rnd(a_2j a_3l - a_2l a_3j, 23), 24)     rows 2 and 3

    d = s_01 c_23 - s_02 c_13 + s_03 c_12 + s_12 c_03 - s_13 c_02 + s_23 c_01

d is held exactly (signed 51 bits). The bin pair is below the floor when
its signal is no stronger than the loading, that is when the largest
diagonal entry of S_R is at most 64 * LAMBDA, or when ``d < 2^(46 -
DET_FLOOR)``, which includes d <= 0. A ``DET_FLOOR`` above 46 acts as 46.
The first test catches a loss of signal, which the loading alone would
let through with W close to 0.

Adjugate
~~~~~~~~

For each entry (i, j) with i <= j, in the R entry order, let k0 < k1 < k2
be the columns other than j and::

    i = 0 or 1:  q = 1 - i,  T = a_q,k0 c_k1k2 - a_q,k1 c_k0k2 + a_q,k2 c_k0k1
    i = 2 or 3:  q = 5 - i,  T = a_q,k0 s_k1k2 - a_q,k1 s_k0k2 + a_q,k2 s_k0k1
    adj_ij = sat(rnd((-1)^(i+j) T, 23), 24)

Reciprocal
~~~~~~~~~~

For d above the floor, let e = floor(log2 d) and ``u = d >> (e - 22)`` when
e >= 22, else ``u = d << (22 - e)``, so u lies in [2^22, 2^23). With the
16-entry seed table ``Y[n] = floor((2^27 + floor((33 + 2n) / 2)) / (33 + 2n))``
(n = 0 to 15) and n = u[21:18]::

    y0 = Y[n]
    y1 = rnd(y0 * (2^23 - rnd(u * y0, 22)), 22)
    y2 = rnd(y1 * (2^23 - rnd(u * y1, 22)), 22)

The table holds 4067204, 3834792, 3627506, 3441480, 3273603, 3121343,
2982616, 2855696, 2739137, 2631720, 2532410, 2440322, 2354697, 2274877,
2200291 and 2130440.

Inverse
~~~~~~~

::

    v_ij = sat(rnd(adj_ij * y2, 29), 18)       10 entries, signed 18 bits
    E    = 7 - e + sh                                  signed 8 bits

so that R_l^-1 is close to v * 2^E. A bin pair above the floor stores
{E, v} in the inverse store and sets its valid bit. A bin pair below the
floor stores nothing and keeps its valid bit.

Coefficients
~~~~~~~~~~~~

With v taken as a symmetric 4x4 matrix and z = E + 13::

    P_ij = C_s,i0 v_0j + C_s,i1 v_1j + C_s,i2 v_2j + C_s,i3 v_3j
    W_ij = sat(P_ij << z, 10)           when z >= 0
    W_ij = sat(rnd(P_ij, -z), 10)       when z < 0

An equalised pilot thus lands near y = 128 x, which leaves W room for
channels whose inverse is up to four times the nominal gain.

Refresh rounds
~~~~~~~~~~~~~~

The estimator reads the lanes in rounds, lane 0 to lane 3, one read command
outstanding at a time. A round is a refresh round when, at its start,
``CONTROL.REFRESH_ENABLE`` is 1 and every n_k is at least 4. A round
starts, and sends its read command to lane 0, when the previous round ends,
a refresh round not before the previous commit has taken effect.

* In a round that is not a refresh round, each readout is averaged and the
  next read command follows.
* In a refresh round, subcarrier k is computed after the readout of lane k
  has been averaged, while the readout of lane k+1 proceeds. Its bin pairs
  0 to 63 are sent in order: three coefficient beats for a bin pair with a
  new W, or one keep command for a bin pair below the floor (counted in
  ``FLOOR_COUNT``). After the last one has been written in every lane, the
  estimator signals refresh done.
* A refresh round is cross-term only when ``CONTROL.CROSS_ONLY`` is 1 and a
  full refresh has completed since the core reset. It forms W from the new
  C_s and the stored {E, v}. A bin pair whose valid bit is clear gets a keep
  command and is not counted.

With the multiplier bank of ``eq_pkg::MULTIPLIERS`` (M) multipliers, a full
refresh takes at most 42,000 / M cycles, from the later of the cycle after
the last bin pair of the pilot symbol that lane 0 reads at the start of the
round and the commit of the previous refresh, to the first output with the
new coefficients at ``cr_data_o``. This assumes that every lane holds a
FULL buffer when its read command arrives, that the accumulation bus is not
held, and that symbols keep arriving.

Commit
~~~~~~

After refresh done, the top marks the end of the symbol in progress (bin 63
or a frame-sync cut). Every lane switches from its live to its next bank
between that symbol and the next, so bin 0 of the commit symbol is the first
to use the new W in all four lanes. When refresh done comes between two
symbols, the commit symbol is the next symbol or the one after it. A bin
pair that got a keep command in the refresh keeps its live W, or the
identity. The estimator writes nothing of the next refresh before that
commit has taken effect in every lane. If ``fft_valid_i`` stays low, the
commit waits.

Status relay and alignment
--------------------------

``fft_align_o[7:0]`` is ``cr_status_i`` from 6 cycles earlier. The relay
registers are cleared by a core reset, so the relayed status reads 0 until
6 cycles after the core leaves reset.
``fft_align_o[15:8]`` is the alignment word of the bin pair accepted 2
cycles earlier, or of the last valid one before it: bit 15 is the frame
lock, bits 14 to 12 are 0 and bits 11 to 8 are the symbol index within the
frame. A core reset clears ``fft_align_o[15:8]`` to 0. Both halves change
in the same cycle.

Register ring
-------------

The ring runs on ``ring_clk_i``. ``ring_data_o`` and ``ring_valid_o``
follow ``ring_data_i`` and ``ring_valid_i`` one ring cycle later, except for
the words the block fills in. A frame is 8 consecutive words with
``ring_valid_i`` = 1, after at least one cycle with ``ring_valid_i`` = 0.

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0
     - header: ``[15:12]`` hop count, ``[11]`` write, ``[10:8]`` 0, ``[7:0]`` address
   * - 1
     - write data
   * - 2 to 5
     - passed unchanged
   * - 6
     - status, filled by the target: ``[1:0]`` = 1 done, 2 not ready,
       ``[15:2]`` 0
   * - 7
     - read data, filled by the target on a done read

Every node, the target included, decrements the hop count of each frame it
passes (0 becomes 15). The node that receives a hop count of 0 is the
target. A write is done once, in whole. A read returns the register's
value. An address that no register has returns done with read data 0, and
not ready while the core domain is in reset. A write to it does nothing.

The target starts the access when word 1 arrives, so that its status and
read data can ride in words 6 and 7 of the same frame. A frame that ends
early is not forwarded from the cycle where it ends, and gets no status;
an access that its word 1 had started is still done. A frame whose first
word arrives less than 8 cycles after the previous frame's first word is
dropped whole: nothing of it is forwarded or done. The count starts again
when the ring domain leaves reset: a frame that began before then does not
count.

While the core domain is in reset, or when the access cannot complete
before word 6, the target returns not ready and the access is not done.
An access whose word 1 arrives less than 2 cycles after the core domain
leaves reset may also return not ready, and is then not done. The ring
never stalls.

Registers
---------

All registers are 16 bits in the core domain. Unlisted bits read 0.
``LAMBDA``, ``DET_FLOOR`` and ``CONTROL`` are taken at the start of each
round and hold for that round, and ``AVG_SHIFT`` when the read command of
each readout is sent, so a write never mixes two settings within one
refresh or one readout.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - RO
     - 0x4551
     - block identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0001
     - [0] REFRESH_ENABLE, [1] CROSS_ONLY
   * - 0x02
     - ``AVG_SHIFT``
     - RW
     - 2
     - [2:0] averaging shift s
   * - 0x03
     - ``LAMBDA``
     - RW
     - 64
     - diagonal loading, unsigned
   * - 0x04
     - ``DET_FLOOR``
     - RW
     - 16
     - [5:0] determinant floor exponent
   * - 0x05
     - ``STATUS``
     - RO
     - 0
     - [0] full refresh done since reset, [1] refresh round in progress
       (from its start to refresh done), [2] every n_k >= 4
   * - 0x06
     - ``FLOOR_COUNT``
     - RO
     - 0
     - bin pairs kept at the floor since reset, saturating
   * - 0x07
     - ``REFRESH_COUNT``
     - RO
     - 0
     - refreshes done since reset, wrapping
   * - 0x08 to 0x0B
     - ``OVERRUN_0`` to ``OVERRUN_3``
     - RO
     - 0
     - [7:0] lane k's overrun count from its last readout
   * - 0x0C
     - ``PILOT_COUNT``
     - RO
     - 0
     - n_k in bits [4k+3:4k]
   * - 0x10
     - ``READBACK``
     - RW
     - 0
     - [7:6] subcarrier, [5:0] bin; a write copies that inverse entry into the
       snapshot, and the copy of an entry whose valid bit is clear reads 0
   * - 0x11 to 0x1C
     - ``SNAPSHOT_0`` to ``SNAPSHOT_11``
     - RO
     - 0
     - bits [16w+15:16w] of the copied entry
   * - 0x1D
     - ``SNAPSHOT_VALID``
     - RO
     - 0
     - [0] valid bit of the copied entry
   * - 0x20
     - ``TOP_STATUS``
     - RO
     - 0
     - [15] frame lock, [3:0] symbol index of the symbol in progress, the
       next one once its bin 63 has been accepted
   * - 0x21
     - ``PILOT_SEED``
     - RW
     - 0xACE1
     - pilot register load value
   * - 0x22
     - ``COMMIT_COUNT``
     - RO
     - 0
     - commits since reset, wrapping

An inverse entry is 192 bits: v entry e in bits ``[18e+17:18e]`` (R entry
order), E in bits [187:180] and bits [191:188] zero. A copy takes the entry
whole, as it stands before or after a write of the same entry by a refresh,
never a mix.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - pilot capture and readout of one buffer
     - never together: a read command waits for FULL, and a pilot that finds
       the buffer FULL or READING is skipped and counted
   * - coefficient write and data read of one coefficient bank
     - never together: writes go to the next bank, reads to the live bank,
       and no write of a refresh comes after its refresh done
   * - commit and refresh
     - the commit follows refresh done; the next refresh writes only after
       the commit has taken effect
   * - readback copy and inverse store write of one entry
     - the copy sees the entry before or after the write, whole
   * - frame sync and pilot capture
     - a capture cut short is dropped
   * - ``PILOT_SEED`` write and frame start
     - the frame takes the old or the new seed, whole
   * - ring access and core reset
     - not ready, and nothing is done
   * - ring reset and a write in flight
     - the write is done whole or not at all

Resets
------

``rst_ni`` and ``ring_rst_ni`` are asynchronous inputs, each synchronised
in its own domain. In test mode the synchronisers are bypassed, and the
core domain enters and leaves reset 1 cycle after ``rst_ni`` changes, the
ring domain in the cycle in which ``ring_rst_ni`` changes.

The core domain leaves reset 3 cycles after ``rst_ni`` rises, and the ring
domain 2 ring cycles after ``ring_rst_ni`` rises. Each domain enters
reset the same number of its cycles after its pin falls. Outputs show a
reset from the cycle after their domain enters it.

A core reset alone: the west port is ignored and ``cr_valid_o`` is 0 while
it lasts, the pilot buffers are EMPTY, every bin pair uses the identity
until its first commit, the averages and pilot counts restart, the inverse
valid bits clear, the registers return to their reset values, the frame is
unlocked, and ring accesses to core registers return not ready without
stalling the ring. All lanes and the estimator leave reset in the same
cycle. The first input cycle after the reset ends is accepted.

A ring reset alone: the ring node drops the frame in progress and forwards
nothing until ``ring_valid_i`` has been 0 (a 0 during the reset included),
a core register write in flight is done whole or not at all, and
equalisation goes on.

Partition ports
---------------

These ports join the levels. Each partition also has ``clk_i``, ``rst_ni``
(synchronous, active low, from the top's reset distribution),
``scan_en_i``, ``scan_in_i`` and ``scan_out_o``.

Lane, placed four times in a row with subcarrier 0 at the west:

.. list-table::
   :header-rows: 1

   * - port
     - width
     - content
   * - ``stream_west_i``
     - 148
     - ``[3:0]`` {swap, next first, pilot, valid}, slot k in ``[36k+39:36k+4]``
   * - ``stream_east_o``
     - 112
     - control and slots 1 to 3, shifted down one slot
   * - ``result_west_i``
     - 120
     - results of the lanes to the west, newest in ``[119:80]``
   * - ``result_east_o``
     - 161
     - ``[160]`` valid, own result in ``[159:120]``, then ``result_west_i``
   * - ``accum_west_i``, ``accum_west_valid_i``, ``accum_west_ready_o``
     - 144, 1, 1
     - readouts of the lanes to the west
   * - ``accum_east_o``, ``accum_east_valid_o``, ``accum_east_ready_i``
     - 144, 1, 1
     - readouts towards the estimator, ``{tag, data}``
   * - ``coef_east_i``, ``coef_east_valid_i``
     - 76, 1
     - coefficient bus from the east
   * - ``coef_west_o``, ``coef_west_valid_o``
     - 76, 1
     - coefficient bus to the west
   * - ``status_east_i``
     - 8
     - status relay from the east
   * - ``status_west_o``
     - 8
     - status relay to the west

A stream slot is ``{pilot bits p[3:0], data[31:0]}`` with x_i = -1 when
``p[3-i]`` is 1. The control bits describe the beat: valid, pilot symbol,
"the next valid beat is bin 0 of a symbol" and "swap banks before the next
valid beat". A beat with swap also has next first. A lane takes slot 0 and
drives ``stream_east_o = {slots 3 to 1, control}`` from its station
register. The top ties the missing top slot of lanes 1 to 3 low, and lane
0's ``result_west_i``, ``accum_west_i`` and ``accum_west_valid_i``.

A coefficient-bus word is ``{type[1:0], hop[1:0], bin[5:0], beat[1:0],
data[63:0]}`` with type 0 write, 1 keep, 2 read command. A lane that
receives hop 0 takes the word; otherwise it passes it west with hop minus
one. Coefficient beat t carries bits ``[64t+63:64t]`` of the 192-bit word
whose entry W_ij lies in bits ``[10(4i+j)+9:10(4i+j)]`` (bits 160 to 191
zero). The accumulation bus moves a beat when valid and ready are both 1.

Estimator:

.. list-table::
   :header-rows: 1

   * - port
     - width
     - content
   * - ``accum_i``, ``accum_valid_i``, ``accum_ready_o``
     - 144, 1, 1
     - readouts from lane 3
   * - ``coef_o``, ``coef_valid_o``
     - 76, 1
     - coefficient bus to lane 3
   * - ``refresh_done_o``
     - 1
     - one-cycle pulse: the last coefficient of a refresh is written in every lane
   * - ``commit_i``
     - 1
     - one-cycle pulse: the commit has taken effect in every lane; it comes
       6 cycles after the beat with swap leaves the west station, and a
       lane switches banks at most 5 cycles after that beat left
   * - ``cfg_valid_i``, ``cfg_write_i``, ``cfg_addr_i``, ``cfg_wdata_i``
     - 1, 1, 8, 16
     - register request, one cycle
   * - ``cfg_ack_o``, ``cfg_rdata_o``
     - 1, 16
     - response, exactly 2 cycles after the request
