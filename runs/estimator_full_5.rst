estimator_full_5: sign-off of estimator-final-5
================================================

``make signoff-estimator`` (``signoff run signoff/eq_estimator.toml -j 4``)
on estimator-final-5, 31 minutes:

::

    SIGNOFF FAIL eq_estimator (not signed off): 24 passed; failed: clocks, record; open: slack, electrical

=============================  ====================  ====================
figure                         estimator_full_4      estimator_full_5
=============================  ====================  ====================
setup at SS                    -63.7 ps (408)        -57.8 ps (216)
hold at FF                     -9.6 ps (5)           -5.2 ps (1)
port skew at SS                57.0 ps               36.7 ps
clock slew at TT               34.1 ps               40.7 ps
pins over 320 ps slew, SS      14 (401.4 ps)         20 (424.3 ps)
IR drop VDD / VSS              0.54% / 0.50%         0.43% / 0.42%
power (TT, workload)           45.1 mW               45.5 mW
=============================  ====================  ====================

* clocks failed only because the pending row for port skew no longer
  fails: port skew passes at 36.7 ps, so the row was removed.
* record failed because the figures differ from the recorded ones (cell
  area 6,926.1 against 7,376.5 um2, 34,711 cells after synthesis against
  35,515, wire 365,939 against 380,530 um). The run estimator_full_6 on
  the same database writes them (``--record``).
* slack: setup -57.8 ps on the slot counter into the store entries
  (estimator-final-5 gives the cause), and hold -5.2 ps on one memory
  write-data input, ``u_average.g_store[0].u_sram.u_macro/wd_in[21]``.
* electrical: 20 pins over 320 ps at SS, worst ``_38175_/A1`` at
  424.3 ps, and at TT and FF the enables of the averager's difference
  gate copies, up to 412.2 ps.

Both open items stand in ``signoff/pending`` with these figures.
