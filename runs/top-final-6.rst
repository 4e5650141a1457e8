top-final-6: the top on the new die, routed on early estimator views
====================================================================

A trial of the top on the 586.2 x 243.8 um die, built from synthesis to
its final stage in a build folder of its own at 4 threads, on the views of
lane-final-9 and on early views of the estimator of this pass
(estimator-grt-12's build) written from its tree stage. The GDS was not
streamed, because the estimator had no final GDS yet, and the run was not
signed off. It took 72 minutes, 44 of them in detailed routing.

=============================  ====================  ====================
figure                         top-grt-3             top-final-6
=============================  ====================  ====================
estimator view                 estimator-cts-10      this pass, tree stage
tree stage setup / hold        +2.3 / +7.7 ps        -5.0 / -85.8 ps
global route setup / hold      -63.0 / +2.9 ps       -64.4 / +5.9 ps
detailed route violations      not run               0
final setup / hold             not run               -0.7 / -7.8 ps
=============================  ====================  ====================

The scan inputs of lane 3 and the estimator, which missed setup by up to
64.4 ps at global route, met after extraction. Two findings led to the
next trial.

Hold at the tree stage read -85.8 ps between stations in the channel under
the estimator. The tree's repair had put a buffer (``wire1227``) into a
long leaf net there, and the split of long leaves then copied that buffer
and moved each copy to its own sinks, at the far end of a 220 um wire from
a BUFx24 at x = 281 um. At FF that wire put 100 ps on the east stations'
clock:

::

     79.0  392.0 ^ clkbuf_3_5__f_clk_i_regs/Y (BUFx24_ASAP7_75t_L)
     99.9  491.9 ^ wire1227_leaf_3/Y (BUFx16f_ASAP7_75t_SL)
      0.1  492.0 ^ coef_middle_valid$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)

Global route's repair mended it (+5.9 ps), but after extraction hold was
-7.8 ps on the accumulation stations, whose launch and capture registers
sit behind two clock gates on branches 75 ps apart at FF:

::

     66.4  337.8 ^ clkbuf_leaf_12_clk_i/Y (BUFx16f_ASAP7_75t_L)
     46.9  384.7 ^ _5037_/GCLK (ICGx1_ASAP7_75t_L)
     16.9  420.5 ^ clkbuf_1_0__f__2695_/Y (BUFx24_ASAP7_75t_L)
      1.6  422.1 ^ u_accum_station_1.skid_q[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
              -6.9   slack (VIOLATED)

The top now buffers its long clock wires again after the split
(``repair_clock_nets``), and repairs hold to 20 ps in place of 10, since
the stations lost 14 ps of hold between global route and extraction.
