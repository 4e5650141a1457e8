estimator-grt-12: the receiver held above the south pins
========================================================

The estimator at 4,056 sites on the region-by-region register tree
(estimator-tree-1), rebuilt from its floorplan on 10 threads with the
receiver's cells in a placement region of the band above the south pins
(x = 94 to 184 um, y = 4 to 30 um). The placement is drawn in
``runs/estimator_place.png``.

In estimator-tree-1E the receiver's beat registers stood up to 200 um
from the accumulation ports and into the memory channels, pulled there by
the sample register that each one feeds, and the copies of their clock
gates stood with them. The gate enables, which leave ``accum_valid_i``
with 400 ps inside the estimator, missed setup by 124.6 ps at global
route. In the region every beat register lies within 30 um of the south
edge:

::

    u_receiver.r_low_q     128  x 94..136  y 4..29
    u_receiver.c_low_q     128  x 94..144  y 4..30
    u_receiver.r_high_q     42  x 94..104  y 7..29

===========================  ====================  ====================
figure                       estimator-tree-1E     estimator-grt-12
===========================  ====================  ====================
receiver                     free                  region, 312 cells
tree stage setup / hold      -43.6 / +5.0 ps       +4.4 / -0.4 ps
global route overflow        0                     0 (24.2% of capacity)
setup after repair           -124.6 ps             -28.4 ps
setup TNS                    -1,063.4 ps           -2,068.6 ps
hold after the rounds        +8.4 ps (two)         +0.7 ps (one)
utilisation                  54.1%                 54.2%
===========================  ====================  ====================

The receiver's ports are off the worst list (-2.2 ps at one sample gate
copy). What is left is the slot counter against the store entries:

::

    endpoints worst_ps path
          167    -28.4 u_core.slot_q[*]$_SDFF_PN0_ -> u_core.g_store[*].g_entry.entry[*]$_DFF_P_
            2    -27.1 u_inverse.port_addr_q[*]$_DFF_P_ -> u_inverse.entry_valid_q[*]$_SDFF_PN0_
            4    -16.7 u_average.g_store[*].u_sram.u_macro/rd_out[*] -> u_core.g_store[*].g_entry.entry_d[*]$_SDFF_PP0_
            1     -7.0 scan_en_i -> u_average.u_result_gate.u_cell_split_17
            1     -2.2 accum_valid_i -> u_receiver.u_sample_gate.u_cell_split_3

One hold round added 1,305 buffers and left +0.7 ps. The stage took about
45 minutes. Detailed routing was started on this database, since the
earlier routed runs gained 20 to 45 ps of setup over global route.

Not as intended: the placer keeps every other cell out of the region too,
although it is declared inclusive, so the box is almost empty apart from
the receiver. The band holds the rest at a higher density. Global route
had no overflow, so the box was left at this size for this run.
