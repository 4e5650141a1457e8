Reference model
===============

The reference model is a bit-exact Python description of the lane datapath,
the pilot correlator, the pilot sequence and the estimator arithmetic of
Castlegate-EQ. It is written from the Castlegate-EQ interface alone, and
every rounding, saturation and field position follows the sections of that
document with the same names. It uses the Python standard library and numpy
only, and all arithmetic past the port packing is done on Python integers,
so no intermediate can overflow.

The model lives in ``model/eq_model.py``. The testbench case generator
imports it, and ``model/check_model.py`` checks its numerics in about a
second.

Interface
---------

The names below are stable. Matrices are lists of rows, vectors are lists
of ints, and every returned value is a plain Python int.

.. list-table::
   :header-rows: 1

   * - call
     - result
   * - ``pilot_frame(seed)``
     - 16 entries, one per symbol of a frame. A pilot symbol (0, 4, 8, 12)
       gives an int array ``[64 bins][4 subcarriers][4 components]`` of +1
       and -1, the other symbols give ``None``.
   * - ``equalize(W, r)``
     - y, four signed 10-bit ints, for W 4x4 (signed 10) and r (signed 8)
   * - ``correlate(r, x)``
     - ``(R10, C16)``, the pilot buffer samples of one bin pair
   * - ``readout_beats(R10_list, C16_list, overrun)``
     - 256 pairs ``(data128, tag16)`` in bus order for one readout
   * - ``Estimator(avg_shift=2, lam=64, det_floor=16)``
     - estimator state after a core reset, with the three registers as
       attributes of the same names
   * - ``Estimator.readout(k, samples, overrun=0)``
     - averages 64 ``(R10, C16)`` pairs into subcarrier k and counts n_k up
   * - ``Estimator.compute(k, cross_only=False)``
     - 64 decisions, each ``('keep', None)`` or ``('write', W)``
   * - ``identity()``
     - W = 256 I

The estimator attributes are ``n`` (n_k), ``floor_count``,
``refresh_count``, ``full_done``, ``overrun`` and ``inverse[k][b] = (E, v,
valid)`` with v in R entry order. ``inverse_entry_bits(k, b)``,
``snapshot(k, b)`` and ``average_word_bits(k, b)`` give the 192-bit inverse
entry, its twelve ``SNAPSHOT`` words with the valid bit, and the 496-bit
average word. ``coef_word_bits(W)`` and ``coef_beats(W)`` give the
coefficient word and its three 64-bit beats.

The module also exposes the steps one by one, so that the testbench can
compare an internal value when a coefficient differs: ``smooth``, ``load``,
``normalize``, ``minors``, ``determinant``, ``below_floor``, ``adjugate``,
``reciprocal``, ``inverse`` and ``coefficients``. The port packers are
``pack_fft_bins``, ``pack_cr_data``, ``pilot_nibble`` and their unpackers.

Use in a testbench
------------------

A testbench follows the estimator's rounds. Every readout of lane k is
passed to ``readout(k, ...)`` in the order in which it is averaged. In a
refresh round, ``compute(k, cross_only)`` is called right after lane k's
readout, for k = 0 to 3 in order, with ``cross_only`` set to
``CONTROL.CROSS_ONLY``. The model treats the round as cross-term only when a
full round has completed before it, and it sets ``full_done`` after the full
compute of subcarrier 3. ``refresh_ready()`` tells whether every n_k is
at least 4. Whether a round is a refresh round at all, and when its writes
go live, is left to the testbench.

A ``write`` decision gives W for the lane's next bank. A ``keep`` leaves the
bin pair at its live W, which is the identity until its first commit.

Readings of the interface
-------------------------

Where the interface leaves a choice open, the model takes these readings.

* For ``DET_FLOOR`` above 46 the floor 2^(46 - DET_FLOOR) is below 1, so
  only d <= 0 is below the floor.
* ``FLOOR_COUNT`` saturates at 65535 and ``REFRESH_COUNT`` wraps at 2^16,
  the width of their registers.
* With m = 0 the shift is sh = 22, as written, although the largest diagonal
  then does not lie in [2^22, 2^23).
* ``AVG_SHIFT``, ``DET_FLOOR`` and ``LAMBDA`` are taken modulo 8, 64 and
  2^16, the widths of their register fields.

The model asserts that every value fits the width that the interface gives
it (R_l in 24 bits, C_s in 18, d in 51, E in 8). None of these asserts fired
in the self-check.

Self-check
----------

``python3 model/check_model.py`` prints one line per check and exits with 1
when any check fails. The figures below are from that run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - seed table formula against the 16 listed values
     - 0 differ
   * - reciprocal, every mantissa u in [2^22, 2^23)
     - largest relative error 1.07e-6 (2^-19.83), limit 2^-19
   * - pilot sequence against a bit-stream form of the register
     - agrees, period 65535, four distinct pilot symbols per frame
   * - packing, hand-placed fields and round trips
     - agree
   * - averaging, worked values with s = 2
     - agree
   * - loading and inverse entry, flat diagonal R of 4096 with ``LAMBDA`` 64
     - E = -34, v_ii = 21732, diagonal within 6.7e-6 of 1 / 790528
   * - equalised pilots
     - RMS error 0.0170 of 128, 256 of 256 bin pairs written, no W saturated
   * - v 2^E against a floating-point inverse of R_l
     - largest error 3.6e-4 of the largest entry
   * - cross-term-only refresh on unchanged averages
     - same W in 256 of 256 bin pairs
   * - floor, all-zero input with ``LAMBDA`` 0 (``DET_FLOOR`` 16 and 63)
     - 64 of 64 kept, ``FLOOR_COUNT`` 64
   * - floor, rank-3 R with ``LAMBDA`` 0
     - 64 of 64 kept, largest d 7,199,684 against a floor of 2^30
   * - floor, all-zero input with ``LAMBDA`` 64
     - 64 of 64 kept by the signal test, although d = 2^42

For the equalised pilots, each subcarrier gets a real 4x4 channel H(b) = G +
D cos(pi b / 64), with G the identity plus Gaussian entries of deviation
0.2 and D Gaussian of deviation 0.1, so that H drifts slowly across bins.
H is scaled so that the RMS of r = H x is 64, half the 8-bit range, and
Gaussian noise of deviation 0.5 is added before rounding and clipping (255
of 24,576 samples clip). The largest condition number of H is 3.5. Six
seeds give 24 distinct pilot symbols, which are correlated and averaged
with the reset register values. The error is measured on the last four
pilots, with y compared to 128 x.

The check was seen to fail on edited copies of the model, kept outside the
repository. Each of 14 single-line edits (an adjugate sign, one Newton step
dropped, the floor test, E, z, the pilot bit order and taps, the first
average, the averaging shift, the smoothing span, the minor rounding, the
loading scale, the overrun tag and the C entry order) failed at least one
check, except the floor test edit (d < 0 in place of d <= 0), which stopped
the run on the model's own assert that d is positive.

Weaknesses of the specified numerics
------------------------------------

The model follows the interface, so these show up in the model as well as in
the RTL. The self-check prints the residue case as a note.
A first version of the numerics had no signal test and scaled W for y near
256 x. The self-check then showed that an all-zero input with ``LAMBDA``
above 0 passed the determinant test (d = 2^42) and rewrote every W near 0,
that a zero input with ``LAMBDA`` 0 wrote W = 511, and that mildly mixing
channels saturated W. The signal test and the scale for y near 128 x were
added to the interface for those reasons.

* A negative average never decays to 0, because >>> rounds towards minus
  infinity. After a loss of signal it stays between -1 and -(2^s - 1),
  while a positive one reaches 0.
* The residue sits on off-diagonal entries only, because R's diagonal
  samples are squares and never negative. The signal test of the floor
  looks at the diagonal of S_R alone, so a loss of signal is floored
  whatever ``LAMBDA`` is. In the self-check, 80 zero pilots after 6 pilots
  with signal leave all 64 bin pairs kept, with ``LAMBDA`` 0 and 64.
* The 18-bit v keeps about 11 significant bits for the channels above
  (largest entry of a bin pair at least 1223), because its scale follows the
  determinant. By estimate, the error of 3.6e-4 of the largest entry is
  about 0.2 of a W step at full scale.

What the model leaves out
-------------------------

The model has no notion of cycles. The following are left to the testbench
and are not modelled here:

* the 10-cycle latency, ``cr_valid_o`` and the held output data
* frame sync, frame lock, symbol counting and cut symbols
* the pilot buffer states, read commands, overrun counting and back-pressure
* round sequencing, the ``REFRESH_ENABLE`` decision, refresh done, commit and
  bank switching
* the register ring, the configuration bus and the registers other than the
  estimator's counters and the readback snapshot
* the status relay and alignment word, resets and scan
