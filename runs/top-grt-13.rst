top-grt-13: the builder's gate-only leaves split by location
=============================================================

A trial at global route on the same copy of make_signoff_4's top
placement as top-final-12, with that trial's flow and one more change
(commit 03a66bf): a leaf buffer of the builder's whose net drives only
clock gates and its dummy loads, and spans more than 40 um, is split by
location, as the register leaves already were. Four threads, 23:32 to
23:37 UTC.

Why: ``clkbuf_leaf_12_clk_i`` drove four clock gates and a dummy load
from x = 393 to 581 um, and in top-final-12 its wire to the accumulation
station's gate cost 72.2 ps at FF, where that station's capture missed
hold by 12.8 ps.

Result: five gate leaves were split into six more copies. Against
top-final-12's global route: hold +5.0 ps against +2.6 ps, setup -69.6 ps
against -68.0 ps, setup TNS -807.2 ps against -1,501.2 ps. At the tree
stage the balance put the estimator's registers 32.6 ps after the
stations' mean at SS (11.8 ps in top-final-12), one BUFx4 step more on
its branch; the cause of that extra step was not traced. Not routed.
