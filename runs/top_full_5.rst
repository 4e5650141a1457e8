top_full_5: the top on the supply plan, with the partitions of this pass
========================================================================

Built from floorplan to GDS on 8 threads (top-final-5) by ``make -k -j3
signoff`` on the supply-pin flow, on the views of lane-final-6 and
estimator-final-4. ``signoff run signoff/eq_top.toml --out
build/signoff/eq_top -j 8 --record`` ended:

::

    SIGNOFF FAIL eq_top (not signed off): 24 passed; failed: ir, electrical; open: slack, clocks, levels
    ir drop/VSS  1.7784 % (at most 2), 12.4 mV at _4511_ (557.847, 70.2)
    ir drop/VDD  1.6496 % (at most 2), 11.5 mV at output656 (557.793, 24.03)
    setup/func/SS  -0.015761 ns, fft_bins_i[125] to u_west_station.bins_q[125]$_DFF_P_/D; 27 of 4679 endpoints miss
    port_skew/func/SS/core_clk  0.059641 ns (at most 0.05), cr_data_o[140]$_DFFE_PP_/CLK at 0.6528, mean 0.5932; 160 of 316 port registers over
    levels eq_estimator  build/signoff/eq_estimator/report.json says OPEN

IR and electrical failed only on their stale pending rows ("nothing
fails under the pending row"): the drop and every slew now pass, so both
rows are removed. drc and lvs pass.

==========================  =================  =================
figure                      top_full_4         top_full_5
==========================  =================  =================
IR drop VDD / VSS           11.6% / 11.8%      1.65% / 1.78%
setup at SS                 +21.1 ps           -15.8 ps (27)
hold at FF                  -13.8 ps (8)       +3.8 ps
clock slew at TT            94.4 ps (40 pins)  33.9 ps
port skew at SS             within 50 ps       59.6 ps (160 over)
worst slew at SS            467.6 ps           305.3 ps
power (TT, workload)        221.8 mW           222.6 mW
==========================  =================  =================

* Hold passes because implement mode now lets core-clock inputs arrive
  20 ps early for hold. The hold buffers that this put on the FFT inputs
  took their setup: ``fft_bins_i`` has 650 ps of its period outside the
  block, and 27 of its endpoints miss by up to 15.8 ps.
* Port skew: the east side's ``cr_data_o`` registers are clocked up to
  59.6 ps after the mean at SS. Their branch is balanced to the stations'
  mean by the top's clock plan; that mean and the registers' late end
  are not yet read apart.
* Lane 3's scan inputs met setup after routing (-64.5 ps at global route
  with the channel repeaters, 3 endpoints).

Coverage 99.6% of lines and 98.8% of branches; mutants 28 of 30 and 18
of 20. Control survivor 93 (``'!in_flight_q[0]' stuck at 1`` in the
smoother, proved equivalent in top_full_3) survived this draw; its reason
is not yet written down.
