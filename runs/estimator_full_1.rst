estimator_full_1: the estimator's first full sign-off run
=========================================================

``signoff run signoff/eq_estimator.toml --out build/signoff/eq_estimator
-j 5`` on estimator-final-1 (commit 1179d64's configuration without the
``[[allow]]`` entry for the unread tag bits, which that commit added
while the run was going). 30 minutes; it ended:

::

    SIGNOFF FAIL eq_estimator (not signed off): 23 passed; failed: structure, slack, clocks,
    electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - structure
     - ``accum_i[135:128]`` unread: the readout's bin and beat tags, read
       only by the receiver's assertion; listed under ``[[allow]]`` in
       commit 1179d64
   * - slack
     - setup -246.9 ps at SS (714 of 15,307 endpoints,
       ``u_average.difference_shift_q`` to ``u_average.step_q``); output
       setup -184.4 ps (``scan_out_o[7]``); hold -357.5 ps at SS (381
       endpoints, ``u_receiver.r_low_q[84]`` to ``sample_r[84]``); pulse
       width -466.2 ps on 73 clock pins
   * - clocks
     - clock slew 945.2 ps at TT against 60 ps
       (``u_receiver.c_low_q[68]``, 240 of 7,168 pins); port skew 248.7 ps
       at SS against 50 ps (75 of 1,230 port registers)
   * - electrical
     - slew over 320 ps on 446 pins at SS (worst 1,082 ps), 2 outputs over
       46.08 fF (53.8 fF)
   * - record
     - no row in ``runs/signoff.csv``; a run with ``--record`` writes it

Passed (23), among them drc (0 violations, 1,713 s), lvs, ir (0.87%
against the partition's 1.0%), power (44.8 mW), routing, bench, gatesim,
coverage and mutants. Figures from its ``report.json``: clock skew
424.4 ps, 372,393 um of wire, 46,664 cells, utilisation 54.5%.

Every timing miss has the cause read in estimator-grt-6: clock and
signal nets between memory channels route around the memories, and the
clock nets behind the split gates are the slowest of all. The grouping
of the gates by channel (experiment A there) is committed for the next
build.
