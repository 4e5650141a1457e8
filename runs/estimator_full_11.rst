estimator_full_11 and estimator_full_12: threshold swaps on the routed estimator
================================================================================

Part of make_signoff_7, on a copy of make_signoff_6's build folder: the
estimator kept make_signoff_6's placement, tree and route, and only its
final stage ran again, with the routed ECO of ``flow/estimator/eco.tcl``
(ten threads, 10:37 to 10:41 UTC on 2026-12-25), then its views; sign-off
with ``--record`` from 10:43 to 11:19 (``-j 4``).

The change. Before fill, the final stage extracts the routed database in a
session of its own and swaps cells one threshold flavour faster on every
failing setup path of the flow's own timing, except the paths from
``scan_en_i``, which the flow's implement mode times at the core period and
sign-off's shift mode at half of 10 ns (``flow/lib/eco_round.tcl``). A path
that ends at a clock gate swaps the gate first; any other path swaps the
slowest cell of its data path that has a faster flavour. The first round
swapped 24 cells, the second 2, the third found nothing to swap
(``6_final.log``): the receiver's gate copy ``u_cell_split_8`` went from
RVT to LVT to SLVT, and the RVT and LVT cells of the slot counter's paths
one flavour faster. No wire and no footprint changed.

=============================  =======================  =======================
figure                         estimator_full_10        estimator_full_11
=============================  =======================  =======================
setup at SS (sign-off)         -17.8 ps, 10 endpoints   +3.3 ps
setup at TT / FF               +82.3 / +137.3 ps        +92.9 / +142.0 ps
hold at SS / TT / FF           -6.6 / -0.4 / -7.9 ps    -5.6 / +0.4 / -7.9 ps
hold endpoints missed at FF    6                        8 (-19.1 ps in all)
router violations              6                        6 (the same)
port skew                      29.9 ps                  28.9 ps
clock pin slew                 31.3 ps                  31.3 ps
IR drop                        0.43%                    0.43%
power                          45.4 mW                  45.4 mW
cells / utilisation            42,785 / 53.2%           42,785 / 53.2%
=============================  =======================  =======================

Verdict: SIGNOFF OPEN, 24 passed; open routing, lvs and slack, each on its
pending row. Every other check passes, electrical, clocks, drc, gatesim
(16 of 16), bench, coverage and mutants among them.

Setup passes at every corner. The worst path at SS is still
``accum_valid_i`` into the enable of ``u_cell_split_8``, now at +3.3 ps, so
the margin is thin; the flow's own timing, whose port delays take a
different reference register than sign-off's, read it at -7.8 ps in the
trials (``runs/routed-eco-1.rst``).

Hold. The misses are the classes of estimator_full_10: the scan link
``result_w[14]`` to ``coef_o[12]``'s scan input at FF (-7.9 ps), two
accumulation inputs and one scan input at FF (up to -4.8 ps), and
``cfg_wdata_i[6]`` at SS (-5.6 ps). The final stage's hold swaps found
nothing more to slow on them. The routed hold repairs that were tried are
in ``runs/routed-eco-1.rst``.

Routing. The router's 6 violations at ``u_average.g_store[3]``'s south-west
corner are make_signoff_6's (the route stage did not run again).

estimator_full_12. A comment change in ``flow/lib/eco_round.tcl`` ran the
final stage again (11:46 to 11:49): the same 26 swaps, a ``6_final.odb``
equal byte for byte to the first, and a new GDS, which differs at least in
its time stamps. Sign-off ran again on it with ``--record`` (12:01 to
12:35, ``-j 4``) and gave the same verdict and figures; it is the run that
``runs/signoff.csv`` and the top's levels check read.
