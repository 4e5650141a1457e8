Estimator schedule
==================

The compute core of the estimator turns the averages of one subcarrier
into 64 coefficient matrices. Every product goes through one bank of
``eq_pkg::MULTIPLIERS`` (M) signed 24 x 24 multipliers that follows a
fixed modulo schedule. A bin pair starts every II = ceil(138 / M) cycles
and up to four bin pairs are in flight at different steps of the same
schedule, so the bank is busy in 138 of every M x II slots. The tables
come from ``scripts/gen_schedule.py`` and stand in
``rtl/estimator/eq_est_sched_pkg.sv`` for every M from 2 to 6, so the RTL
follows whatever M the package sets.

Work of a bin pair
------------------

Each sum of products runs on one multiplier, one term per cycle.

.. list-table::
   :header-rows: 1

   * - step
     - sums
     - products
     - written as
   * - minors s and c
     - 12
     - 24
     - rnd 23, sat 24
   * - determinant d
     - 1
     - 6
     - exact, 51 bits
   * - adjugate
     - 10
     - 30
     - rnd 23, sat 24
   * - reciprocal, two Newton steps
     - 4
     - 4
     - 2^23 - rnd 22, then rnd 22
   * - inverse v
     - 10
     - 10
     - rnd 29, sat 18
   * - coefficients W
     - 16
     - 64
     - shift by z, sat 10

The steps without products run beside the bank at fixed slots: the
smoothed and loaded sums build up as the averages arrive, slot 0 finds the
normalising shift and the signal test, slots 1 to 5 shift two entries of a
each, and one slot after the determinant gives e, the floor decision and
u, followed by the seed. E and the keep decision are formed with the last
v.

A sum of k terms issued from cycle t is written at the end of cycle
t + k + 3. The stages are operand selection with Booth recoding, partial
products reduced to two rows, a carry-save accumulator, the final adder,
and rounding or saturation on the way into the result register. The
rounding constant of a sum is the accumulator's start value and the sign
of a term is applied in the Booth recoding, so rounding and subtraction
cost no cycle.

Schedule
--------

The generator places the sums by modulo list scheduling, most critical
first, and then improves the placement by annealing against the stored
bits, the operand multiplexer inputs and the schedule length. At M = 2, 4
and 5 the coefficient sums keep to the last multipliers and the inverse
sums to the first, which keeps the operand multiplexers small. At M = 3
the mixed placement came out cheaper, and at M = 6 the list scheduler
found no packing with that split, so there the two kinds share the bank.

.. list-table::
   :header-rows: 1

   * - M
     - II
     - slots used
     - schedule length
     - bin pairs in flight
     - stored bits
     - busy cycles per subcarrier
   * - 2
     - 69
     - 138 of 138
     - 146
     - 3
     - 1,716
     - 4,558
   * - 3
     - 46
     - 138 of 138
     - 100
     - 3
     - 1,716
     - 3,040
   * - 4
     - 35
     - 138 of 140
     - 114
     - 4
     - 2,120
     - 2,350
   * - 5
     - 28
     - 138 of 140
     - 96
     - 4
     - 2,120
     - 1,882
   * - 6
     - 23
     - 138 of 138
     - 87
     - 4
     - 2,192
     - 1,547

The schedule length runs from the start of a bin pair to its last
coefficient. The busy cycles count the first averages reads, 64 starts
and the last bin pair's schedule, without stalls, as (II - READ_SLOT) +
63 x II + length + 1. All figures are printed by the generator. A
simulation of the core against the reference model, run during design
outside the repository's test suite, gave the same busy count plus the
start cycle at every M.

At M = 4 the bank works on four bin pairs in every period of 35 cycles:

.. list-table::
   :header-rows: 1

   * - bin pair
     - products in the period
   * - n
     - minors 24, determinant 6, adjugate 30
   * - n - 1
     - reciprocal 4, inverse 4
   * - n - 2
     - inverse 6, coefficients 55
   * - n - 3
     - coefficients 9

That is 138 of 140 slots. Taken one bin pair at a time, the chain of
minors, determinant, four dependent Newton products, inverse and
coefficients would leave the bank idle for most of the 114 cycles.

Value store
-----------

Every intermediate of a bin pair (a, s and c, e, u, the Newton values,
the adjugate, v, E, C_s, the bin number and the floor flags) lives in a
register that loads in one fixed slot of every period. A value that has to
outlive the next bin pair's write gets copies. Copy c loads from copy
c - 1 in the same slot, so every reader finds the value it needs at an
index fixed by the schedule. Registers that load in the same slot share
one clock gate, and the multiplier pipelines have one clock gate each
that stops them during a stall.

Stalls
------

The schedule runs while its ports keep up. It holds every schedule
register, the multiplier pipelines included, before a slot whose work
would lose data:

* slot 0, while the averages of the next bin pair have not all arrived;
* the slot of the first coefficient of a bin pair, while the previous
  result still waits for ``result_ready_i``;
* the slot of the first v of a bin pair, while the previous inverse write
  still waits for ``inv_grant_i``, or, in a cross-term refresh, while the
  stored inverse of this bin pair has not arrived.

The decision is registered, so each port input reaches a single register.
The generator keeps at least ten cycles per period for the averages reads,
eight for an inverse store access and two between the last coefficient of
one bin pair and the first of the next, so a port that answers at once
never stalls the schedule.

Ports
-----

* The core reads the averages words of bins b - 1, b and b + 1 (two at
  the ends) for the next bin pair as soon as the shifts of the current one
  have used the sums, one read per granted cycle.
* A full refresh writes {E, v} of a bin pair above the floor after its
  last v and before the first v of the next bin pair.
* A cross-term refresh keeps the same II. It reads the stored entry of
  each bin pair ahead of its first v and uses it in place of the computed
  v and E. The inverse products still run on the bank but their results
  are not used. A bin pair whose valid bit is clear gets a keep result.
* Results leave in bin order, one per II. A bin pair below the floor in a
  full refresh gives a keep result and ``floor_o`` pulses in the cycle
  after the keep result is taken.
* ``busy_o`` falls after the result of bin 63 has been taken and the last
  inverse write has been granted. It is not lowered early, so the next
  subcarrier waits for the drain of length - II cycles.

Refresh time
------------

Four subcarriers keep the core busy for four times the busy cycles above.
The rest of the bound covers the readout of lane 0 (256 beats at least),
the flight of the last coefficients (``COEF_FLIGHT``, 12 cycles) and the
wait for the commit, at most one symbol. The readout of lane k + 1 is
shorter than the computation of subcarrier k and hides behind it.

.. list-table::
   :header-rows: 1

   * - M
     - core busy, four subcarriers
     - bound 42,000 / M
     - left for readout, flight and commit
   * - 2
     - 18,232
     - 21,000
     - 2,768
   * - 3
     - 12,160
     - 14,000
     - 1,840
   * - 4
     - 9,400
     - 10,500
     - 1,100
   * - 5
     - 7,528
     - 8,400
     - 872
   * - 6
     - 6,188
     - 7,000
     - 812

Grants that come late add cycles only where a stall condition above
holds.
