Routed repairs on make_signoff_6: estimator-eco-1 to estimator-eco-4, estimator-route-8 to estimator-route-10 and top-eco-1
===========================================================================================================================

Trials on copies of make_signoff_6's estimator and top databases
(``5_2_route.odb`` and ``5_route.odb`` of estimator_full_10's and
top_full_9's builds), each in a scratch folder
of its own, on 2026-12-25 between 08:45 and 11:00 UTC, with scripts that
were not committed in the form that ran (the threshold swaps kept are in
``flow/lib/eco_round.tcl``; the hold repair and the shared routing
procedures were removed again). None of them produced a database that a later
stage used. They sought the three open classes of estimator_full_10: setup
-17.8 ps at SS (``accum_valid_i`` into the receiver's gate copy
``u_cell_split_8``, the slot counter's paths up to -7.2 ps), hold -6.6 ps at
SS (``cfg_wdata_i[6]``) and -7.9 ps at FF (scan links), and the router's 6
violations at the south-west corner of ``u_average.g_store[3]``.

Routed timing repair (ECO)
--------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - what ran (threads)
     - result
   * - estimator-eco-1
     - ``routed_eco`` of ``flow/lib/eco.tcl`` with a setup repair added:
       extraction, ``global_route -start_incremental``, ``repair_design``,
       ``repair_timing -setup`` (10 ps margin), ``repair_timing -hold``
       (15 ps margin), func mode (4)
     - setup -27.2 ps to -23.2 ps in the flow's own timing: the resizer
       could not buffer the accumulation valid's nets (RSZ-0075, "makeBufferedNet
       failed"); the hold repair found 2,017 endpoints under its margin and
       added 2,002 buffers. Stopped before routing: far more change than the
       misses called for
   * - estimator-eco-2
     - the same with a 4 ps hold margin, the tree's non-default rules taken
       off, then ``global_route -end_incremental`` and ``detailed_route`` (4)
     - 11 hold buffers on 22 nets; the detailed router routed every net
       again, and its first iteration had 700,117 violations at 30%, as the
       top's first routed repair had (top-final-3). Stopped
   * - estimator-eco-3
     - no global router: each changed net keeps its guides and gets one on
       M1 to M4 over its pins; threshold swaps for setup first; implement
       mode; detailed route limited to 6 iterations (6)
     - 79 cells one flavour faster (most on the scan enable's paths, which
       the implement mode times at the core period), 12 hold buffers on 24
       nets. The router stopped twice on DRT-1231 (``u_core.g_store[54]
       .g_entry.entry[3]`` and ``u_receiver.c_low_q[71]``, both SE pins), and
       the wires of the two scan enable nets on them came off as the route
       repair stage does; after the third start it ended at 47 violations:
       16 on one of those scan enable nets (net4014), 10 on a hold buffer's
       net, 11 at ``u_average.g_store[3]`` with the 6 that were there before
   * - estimator-eco-4
     - estimator-eco-3 with ``detailed_route -no_pin_access`` (6)
     - the router crashed while it built the guides' pin cover
       (``GuideProcessor::coverPins``, abort): the new buffers have no
       access points without the pin access step

What they showed: the threshold swaps alone mend the setup class in the
flow's own timing (``accum_valid_i``'s gate copy to SLVT, 24 cells of the
slot counter's paths one flavour faster), and they need no routing, so
they became the estimator's routed ECO (``flow/estimator/eco.tcl``,
make_signoff_7). The hold buffers need routing on the routed database, and
on this database every router start met DRT-1231 on two scan enable pins
that no trial had touched; taking those nets off, as the route repair stage
does, left violations on them. The estimator's hold class stays open.

Router repair at the memory corner
----------------------------------

The route repair stage (``flow/lib/route_eco.tcl``) takes off the nets that
the router's report names; on make_signoff_5's database its rounds stood at
7 violations from the sixth to the twelfth iteration. These trials took off
every net whose global-route guides came within a margin of a violation.

.. list-table::
   :header-rows: 1

   * - trial
     - what ran (threads)
     - result
   * - estimator-route-8
     - nets within 2 um (208 nets) and within 5 um (578 nets), side by side
       (4 each)
     - both met DRT-1231 on the same two scan enable pins. The 2 um run was
       stopped to free memory; the 5 um run was killed by the kernel for
       memory in its third start, at 40% of its first iteration (3,651
       violations so far)
   * - estimator-route-9
     - nets within 3 um (334 nets), and each given guides on M2 to M5 over
       the 3 um window, so that the router could move them off their first
       tracks (4)
     - after two DRT-1231 starts, 12,777 violations after the first
       iteration, then 8,259, 7,372, 7,296 and 7,286. Stopped
   * - estimator-route-10
     - estimator-route-9 with ``detailed_route -no_pin_access`` (6)
     - DRT-1231 on the same pin in the first start. Stopped

None cleared the corner, and freedom inside the window made it worse
(estimator-route-9). A placement change at the mouth, which needs the
estimator built again from its placement, was not run. The 6 violations
stay in the final stage (``ROUTE_VIOLATIONS_ALLOWED_estimator``).

Top
---

top-eco-1: make_signoff_6's top (``5_route.odb`` of top_full_9's build,
with make_signoff_6's partition views), the hold repair of estimator-eco-3
at a 4 ps margin in implement mode (4 threads): 8 hold buffers on 16 nets
for the two coefficient-bus endpoints of top_full_9 and their neighbours.
The router's first iteration ended at 132 violations; the second had
reached 95 at 30% after about 15 minutes, beside the estimator's sign-off
and the top's own build, and was stopped. The top's hold class stays to its
flow's repair at global route.
