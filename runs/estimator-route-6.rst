estimator-route-6: repair round with the clock nets routed again under their rules
==================================================================================

A trial of the route repair stage (``flow/lib/route_eco.tcl``) on a copy
of make_signoff_3's ``estimator/5_2_route.odb`` (estimator-route-5: 2
violations at memory pins), at 4 threads, in a build folder of its own,
with one change: besides the 16 nets that the violations name, the
round took off the wires of all 604 nets that carry one of the tree's
non-default rules (``CTS_NDR_0`` to ``CTS_NDR_278``), and kept the rules.

Why: in estimator-route-5 the round ended 64 iterations at 1,663
violations, and every source of them besides VDD and VSS was a clock
net (``clknet_0_*`` and the gate copies' nets); 1,361 named a supply.

Result (``5_route.log``, first iteration): 1,440 violations, none on M1
and none between a clock net and a supply; they were shorts, spacings
and end-of-line rules on M2 to M5 where the clock nets were routed
again (M4: 376 spacings, 132 shorts). The run was stopped by hand after
that iteration (23 minutes), since each further one takes about as
long at 4 threads and estimator-route-7 was running beside it.

What this shows: the supply spacings of estimator-route-5 come from the
clock nets' wires as the router reads them back from the routed
database under their rules, not from the nets that the repair takes
off. Nothing of this run was kept.
