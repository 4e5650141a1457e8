estimator-final-5: the estimator of this pass, routed to GDS
============================================================

estimator-grt-12's database through detailed routing, the router's
repair stage and the final stage, on 10 threads, with the hand-off views
written from it. The routed layout is drawn in
``runs/estimator_final.png``.

The first detailed route (estimator-route-4) was stopped by the kernel
after 73 minutes, in its fifth iteration with 31 violations, when two
trial routers of the top ran beside it and the machine ran out of memory
(the estimator's router alone peaks at 20.8 GB). It was started again
from the same database and reached 0 violations in 70 minutes, so the
repair stage had nothing to do.

===========================  ====================  ====================
figure                       estimator-grt-12      estimator-final-5
===========================  ====================  ====================
setup (ps)                   -28.4                 -57.8
setup TNS (ps)               -2,068.6              -3,989.6
hold (ps)                    +0.7                  -5.2
router violations            not routed            0
threshold swaps              none                  23
utilisation                  54.2%                 54.2%
===========================  ====================  ====================

Setup lost 29 ps through routing, all of it on the slot counter against
the store entries:

::

    endpoints worst_ps path
          209    -57.8 u_core.slot_q[*]$_SDFF_PN0_ -> u_core.g_store[*].g_entry.entry[*]$_DFF_P_
            3    -24.8 u_average.g_store[*].u_sram.u_macro/rd_out[*] -> u_core.g_store[*].g_entry.entry_d[*]$_SDFF_PP0_
            2    -10.7 u_inverse.port_addr_q[*]$_DFF_P_ -> u_inverse.entry_valid_q[*]$_SDFF_PN0_

The slot counter sits in the fifth memory channel's region and the store
entries it decodes for in the others. On the extracted parasitics the
fifth channel's registers are clocked 70 ps after the sixth channel's
store entries, although the regions were balanced at SS to within 20 ps
on the placement estimate:

::

     468.07 ^ clkbuf_leaf_2_clknet_region_channel_5_regs/Y
     474.02 ^ u_core.slot_q[2]$_SDFF_PN0_/CLK        (launch)
    1403.97 ^ u_core.g_store[16].g_entry.entry[4]$_DFF_P_/CLK   (capture, next edge)

The data path itself takes 947 ps, from the slot decode's fanout of 32
(``fanout610``) through an AOI221 with 133 ps of slew. Both the regions'
balance after routing and the decode's fanout are left for the next pass.
