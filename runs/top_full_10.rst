top_full_10 and top_full_11: the top placed again on the estimator's new views
==============================================================================

Part of make_signoff_7. The top's global placement, placement, tree,
global route and detailed route ran again (10:51 to 11:41 UTC, eight
threads) on estimator-final-8's timing views, on make_signoff_6's top
flow and netlist, and its final stage on 11:50 to 11:57. Sign-off with
``--record``: top_full_10 from 12:35 to 13:09 (``-j 8``), after
estimator_full_12, whose run the levels check reads.

=============================  ==============================  ==============================
figure                         top_full_9 (make_signoff_6)     top_full_10 (make_signoff_7)
=============================  ==============================  ==============================
global route setup / hold      -125.1 / +6.9 ps (top-grt-17)   -127.7 / +6.0 ps (top-grt-18)
final stage hold (flow)        -11.6 ps                        +1.5 ps
setup at SS / TT / FF          +16.7 / +112.5 / +156.9 ps      +11.9 / +110.7 / +158.2 ps
hold at FF                     -11.6 ps                        +4.9 ps (+14.8 SS, +11.1 TT)
clock tree pins over 320 ps    3 (384.9 ps)                    3 (382.8 ps at SS, 394.2 at FF)
port skew                      33.1 ps                         36.2 ps
clock pin slew                 56.2 ps                         56.6 ps
IR drop                        1.95%                           1.93%
power                          224.9 mW                        224.8 mW
cells                          8,064                           7,959
=============================  ==============================  ==============================

Verdict of top_full_10: SIGNOFF FAIL, 26 passed; slack failed only on its
pending row ``eq_top:slack``, which had nothing left to hold ("remove the
row"): the top's timing passes at every corner in both modes. Electrical
(the same three clock tree pins as top_full_9) and levels (the estimator
is open) stay open. drc, lvs, routing, clocks, gatesim (16 of 16), bench,
coverage, mutants and goals pass.

The hold miss of top_full_9 (coefficient bus between two top stations,
-11.6 ps at FF) is gone after the top was placed again; nothing in the
top's flow changed for it, so it is not shown that it will stay gone.
Port skew rose from 33.1 to 36.2 ps, over the project's own 30 ps target
and under sign-off's 50 ps bar.

top_full_11. With the row removed from ``signoff/pending``, sign-off ran
again on the same build with ``--record`` (13:09 to 13:45, ``-j 8``):
SIGNOFF OPEN, 27 passed, open electrical and levels, with the same
figures as top_full_10.
