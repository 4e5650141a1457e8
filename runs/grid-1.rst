grid-1: the top's drop and the partitions' supply pins
=====================================================

An own drop experiment in OpenROAD's ``analyze_power_grid``
(``tests/probes/grid_drop.tcl``, no sign-off figure), after top_full_3's
IR miss (11.8% on VSS, 11.6% on VDD against 2.0%).
Power: each lane 43 mW, the estimator 45 mW, set on the partition
instances; the top's own cells carried none. Feed points: the generated
power table (``signoff/eq_top.power.toml``). Sheet resistances: the
platform's per-um figures times each layer's minimum width.

What was read: sign-off's voltage map of top_full_3 puts the worst nodes at
each partition's centre line (lanes at y = 54.5 um, the estimator at
178.1 um), and the top's cells on the east edge show a drop that rises
smoothly towards the lanes' middle. The experiment on top-final-3's placed
database with its own grid read 11.7% (VSS), 11.5% (VDD), so it follows
sign-off's reading there. Variants of the top's grid, rebuilt by pdngen on
the same database:

.. list-table::
   :header-rows: 1

   * - variant
     - VSS drop
   * - top-final-3's grid (M8 pairs every 20 um, full-length partition pins)
     - 11.68%
   * - eight rows of cuts in the M5 to M8 stacks
     - 11.29%
   * - M8 and M9 2.0 um wide
     - 10.98%
   * - no lane current (the estimator alone)
     - 6.81%
   * - M8 pairs every 10 um
     - 6.65%
   * - M8 pairs every 6 um, 2.0 um wide
     - 4.00%
   * - partition pins cut to boxes under the M8 straps, M8 every 20 um
     - 2.46%
   * - both: pins under the straps, M8 every 10 um
     - 1.13% (VDD 1.24%)

The drop follows the distance from a partition's pin centre to the nearest
stack, not the stacks' cuts or the upper straps' width: the analysis takes
a partition's current at its pins, and a full-length M5 strap pin puts it
in the strap's middle.

The change (commit after this record): a supply plan for all levels
(``flow/lib/supply_plan.tcl``): M8 pairs every 10 um, each partition's
supply pins 1.6 um boxes of its M5 straps under the top's M8 straps of
their net (240 boxes a net in the lane, 492 in the estimator), and a check
in the top's floorplan that every box lies under a strap of its net. On the
branch's floorplans (lane and estimator placed, the top's floorplan on
their early views) the experiment read:

* top: 1.34% VSS, 1.12% VDD (lanes at 8.9 to 9.4 mV VSS);
* lane fed at its pin boxes, 43 mW over its cells by area: 0.59%;
* estimator the same at 45 mW: 0.46% (0.28% on estimator-final-2's
  routed grid with the boxes cut in by the experiment, 0.10% with
  full-length pins).

The check: ``tests/probes/top_supply_pins_moved.tcl`` on the branch's top
floorplan passes it and rejects it with lane 2 moved up by 2 um:
``u_lane_2 VDD pin box at (285.768, 97.14) lies under no M8 strap of its
net``.

Not run: signoff on this grid at the estimator or the top; the routed
top's M6 and M7 use with twice the stacks.

With the change, the lane rebuilt from synthesis and signed off
(lane_full_7) read 1.08% on VDD against its 1.0% share (0.88% on VSS):
its top row of VDD boxes fell outside the straps, which end 0.09 um short
of the M8 strap's centre, so no VDD box lay near the memories at its north
edge. The next commit keeps the part of such a box that lies under the
strap.
