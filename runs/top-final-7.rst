top-final-7: the top's long clock wires buffered again after the leaf split
============================================================================

Two trials on the placement flow of top-final-6 (same views, 4 and 5
threads), with ``repair_clock_nets`` after the split of long leaves in
the top's clock plan: 7A repaired hold to 20 ps, 7B to 10 ps. Both were
stopped in detailed routing, because two routers of the top beside the
estimator's took the machine's memory, and the kernel stopped the
estimator's router (see estimator-route-4).

=============================  ====================  ====================  ====================
figure                         top-final-6           7A                    7B
=============================  ====================  ====================  ====================
hold repair margin             10 ps                 20 ps                 10 ps
tree stage setup / hold        -5.0 / -85.8 ps       -5.0 / +8.9 ps        -5.0 / +8.9 ps
global route setup / hold      -64.4 / +5.9 ps       -16.3 / -20.2 ps      -25.2 / -20.5 ps
=============================  ====================  ====================  ====================

The tree stage's hold was mended: the long wires under the estimator got
buffers, and the east stations no longer sit 158 ps after their
neighbours. But the stations' mean moved 36 ps earlier at FF (the
reference register from 403.5 to 370.7 ps), while the west port
registers' branch, a chain of BUFx12 repeaters over 300 um balanced at SS,
stayed where it was. At FF the west registers were then clocked about
100 ps after the reference and at SS 37 ps before it, so hold on
``fft_bins_i`` missed by 20.5 ps with no setup room left for buffers:

::

    Startpoint: fft_bins_i[127] (input port clocked by core_clk)
    Endpoint: u_west_station.bins_q[127]$_DFF_P_
     468.6  468.6   clock network delay (propagated)      (capture, FF)
     370.7  370.7   clock network delay (propagated)      (reference, FF)
            -21.8   slack (VIOLATED)                      (tree stage probe)

The extra buffering was taken out again. The west branch's different
behaviour at SS and FF, wire against buffers, is a weakness of the clock
plan that this pass leaves open.
