top-final-14: lane 3's accumulation valid buffered at its pin, slew repaired to 40%
===================================================================================

A trial of the top alone, routed to its final database, on make_signoff_5's
lane and estimator (their views and GDS unchanged), four threads, 03:28 to
04:47 UTC, build folder ``exp8_build``. The flow was commit 0df6696's with
the estimator's clock plan and the RTL of make_signoff_5 kept, so that
neither partition was built again. Two changes to the top:

* a fixed BUFx4 beside ``u_lane_3/accum_east_valid_o`` that drives the
  net's loads (the valid missed setup by 8.4 ps into a copy of a station
  gate, top_full_8);
* slew repaired to a 40% margin at global route (``flow/top/route.tcl``),
  since lane 3's accumulation nets read 219 to 252 ps at global route and
  324 to 377 ps at sign-off (top_full_8).

Sign-off ran on the final database with ``--only`` slack, electrical,
clocks, corners, ir, constrained, exceptions, sdc, parasitics, power and
goals (no drc, lvs, gatesim or levels), so it is no sign-off run.

=============================  ====================  ====================
figure                         top_full_8            top-final-14
=============================  ====================  ====================
global route setup / TNS       -75.2 / -348.2 ps     -57.5 / -876.6 ps
global route hold              +3.6 ps               +15.5 ps
cells                          8,385                 8,760
setup at SS (sign-off)         -8.4 ps, 1 endpoint   -14.3 ps, 18 endpoints
hold at FF (sign-off)          +6.3 ps               +3.5 ps
slew pins over 320 ps          8 (accumulation)      6 (clock tree)
port skew                      40.3 ps               39.8 ps
clock pin slew at TT           58.1 ps               30.6 ps
IR drop                        1.88%                 1.87%
power                          223.8 mW              224.0 mW
=============================  ====================  ====================

What it showed:

* The accumulation nets passed: no data pin is over the slew limit.
* The pin buffer took the lane's output arc from 527 to 477 ps, but hold
  repair put two BUFx2 on the valid's common path, one before and one
  after the pin buffer (``hold3811``, ``hold3812``, 115 ps together),
  since the same net feeds registers of the station that need hold and
  the gate copies that need setup. The path to ``_5040__split_7/ENA``
  missed by 14.3 ps, and 17 more gate enables on that net by less.
* Six clock pins went over: the inputs of seven copies of the split leaf
  ``clkbuf_3_7__f_clk_i_regs``, worst 555.5 ps at SS. Ten leaves were
  split into 28 copies (six into 20 in make_signoff_5), and every copy
  hangs on its leaf's input net, which then ran from x = 72 to 507 um with
  13 BUFx24 loads (``clknet_1_1_0_clk_i_regs``). Commit f731f89 splits
  such nets of the builder's tree upwards; on this placement the tree
  stage then split 7 nets into 18 copies in 4 passes.

The four-thread placement differs from make_signoff_5's eight-thread one,
so the changes are not judged against top_full_8 alone.
