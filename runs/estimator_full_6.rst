estimator_full_6: sign-off of estimator-final-5 with its figures recorded
========================================================================

``signoff run signoff/eq_estimator.toml -j 4 --record`` on
estimator-final-5, after estimator_full_5 on the same database, with the
pending row for port skew removed. 32 minutes:

::

    SIGNOFF OPEN eq_estimator (not signed off): 25 passed; open: slack, electrical

Every figure equals estimator_full_5's: setup -57.8 ps at SS on 216
endpoints, hold -5.2 ps at FF on one memory write-data input, 20 pins
over 320 ps of slew at SS (424.3 ps), port skew 36.7 ps, clock slew
40.7 ps, IR drop 0.43% and 0.42%, 45.5 mW. The run wrote the figures to
``runs/signoff.csv``, so record passes. Slack and electrical stand open in
``signoff/pending``.
