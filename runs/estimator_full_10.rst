estimator_full_10: the slot counter on an earlier net of its own branch
=======================================================================

Part of make_signoff_6 (commit 0df6696 for the estimator's stages), on
make_signoff_5's build folder: the estimator kept its placement
(timing-driven, estimator-final-6's) and was built again from the tree
stage, ten threads, 03:22 to 05:37 UTC; sign-off with ``--record`` from
05:37 to 06:05.

The change (``flow/estimator/clock.tcl``, Slot counter lead): each of the
slot counter's seven registers moves, without a buffer, onto the latest
net of its own clock branch that leads its arrival by 60 ps at SS at the
tree stage. Counter bits 0 to 2 moved from their leaf (416.5 ps) to the
net of ``clkbuf_regs_4_core_clk`` (337.1 ps), bits 3 to 6 from theirs
(424.4 ps) to the net of ``clkbuf_regs_2_core_clk`` (360.0 ps), 4_cts.log.

=============================  =======================  =======================
figure                         estimator_full_9         estimator_full_10
=============================  =======================  =======================
tree stage setup / hold        -8.7 / -31.3 ps          -8.9 / -61.9 ps
global route setup / TNS       -46.8 / -10,535 ps       -46.0 / -3,599 ps
global route hold              +1.6 ps                  +0.6 ps
router violations (20 iter.)   6                        6
setup at SS (sign-off)         -37.6 ps, 130 endpoints  -17.8 ps, 10 endpoints
setup TNS at SS                -1,528 ps                -39.9 ps
setup at TT / FF               +86.9 / +142.8 ps        +82.3 / +137.3 ps
hold at SS / TT / FF           -5.9 / -1.3 / -7.0 ps    -6.6 / -0.4 / -7.9 ps
port skew                      35.4 ps                  29.9 ps
clock pin slew                 34.3 ps                  31.3 ps
IR drop                        0.43%                    0.43%
power                          45.4 mW                  45.4 mW
cells / utilisation            42,673 / 53.2%           42,785 / 53.2%
=============================  =======================  =======================

Verdict: SIGNOFF OPEN, 24 passed; open routing, lvs and slack, each on its
pending row. Every other check passes, electrical, clocks, drc, gatesim
(16 of 16), bench, coverage and mutants among them.

Setup. The slot counter's paths into the store entries, which set the
estimator's worst slack since estimator_full_8, now miss by at most
7.2 ps, on four endpoints from counter bits 4 and 5 (the bits of the
channel_6 branch, which took a 64 ps lead where bits 0 to 2 took 79 ps).
The worst path is now ``accum_valid_i`` into the enable of the receiver's
sample gate copy ``u_receiver.u_sample_gate.u_cell_split_8``, -17.8 ps at
SS; at global route it read -46.8 ps in make_signoff_5 and -46.0 ps
here. Its cause was not read on this build.

Hold. The same two groups as estimator_full_9: ``cfg_wdata_i[6]`` into
``u_regs.request_wdata_q[6]`` (-6.6 ps at SS) and ``result_w[14]`` into
``coef_o[12]``'s scan input (-7.9 ps at FF, 6 endpoints). The scan link's
launch flop sits on a slot gate's branch (clock pin at 234.8 ps at FF)
and its capture flop behind seven of the tree builder's delay buffers on
the band_5 region's register branch (301.7 ps), a 67 ps skew that the
link's three hold buffers, all RVT already, do not cover.

Routing. The router ended its 20 iterations at 6 violations again, all at
the south-west corner of ``u_average.g_store[3]`` (x = 98.6 to 99.3 um,
y = 41.1 to 42.5 um): M2, M3 and M4 spacing to the memory's obstruction
and three shorts (on M3 between ``_12884_`` and the memory's
``rdata_o[18]`` and between ``rdata_o[0]`` and ``rdata_o[27]``, on M4 between
``_12925_`` and the obstruction). The placement is make_signoff_5's, and
the violations stand at the same corner. ``runs/estimator_corner.png``
draws M3 (red), M4 (green) and M5 (orange) over x = 94 to 104 um, y = 37
to 47 um: channel_3's vertical layers are full where the channel opens
into the band, and the band's M4 tracks run up to the memory's bottom
edge there. The cells within 2 um of every memory's pin edge cover 1% of
that strip on this placement and on release 1.0's, so the corner's
demand comes from the wires through the channel's mouth, not from cells
against the pins; a fix needs the placement (less logic at the mouth, or
a soft blockage there) and was not run.
