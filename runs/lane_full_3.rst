lane_full_3: the lane on its RTL without redundant registers
=============================================================

The lane was built again from synthesis on commit 6627b5e (RTL without
registers that synthesis merges or drops, global route repaired in full
rounds), and ``signoff run signoff/eq_lane.toml -j 4`` ran on it in 1,295 s.

::

    SIGNOFF FAIL eq_lane (not signed off): 24 passed; failed: rtl, slack, electrical, record
    FAIL  rtl          fail pending/*: nothing fails under the pending row eq_lane:rtl: remove the row
    FAIL  slack        fail hold/func/FF: -2.2e-05 ns (at least 0), result_west_i[82] to result_east_o[82]$_SDFF_PN0_/D
    FAIL  electrical   fail slew/func/SS: 1 pins over; worst u_correlator.g_row[2].g_column[2].u_multiplier/product_o[11]$_DFF_P_/SI 0.3251 ns (at most 0.32)
    FAIL  record       fail cell_area_um2: 3178.9, recorded as 3266.3 (within 65.3)

The rtl check itself now pairs every register and passes all its items
(lane_full_1 and lane_full_2 had 143 registers, 12 memory inputs and one
output open), so the pending row for it was removed. The record check
fails because the figures of runs/signoff.csv are from lane_full_2; they
are recorded again once the lane passes.

.. list-table::
   :header-rows: 1

   * - figure
     - lane_full_2
     - lane_full_3
   * - setup slack, SS
     - +24.6 ps
     - +11.4 ps
   * - hold slack, FF
     - +0.7 ps
     - -0.02 ps
   * - clock skew, port skew
     - not recorded
     - 38.3 ps, 17.3 ps
   * - clock latency, SS
     - not recorded
     - 236 ps
   * - IR drop (0.63 V, fed over the M5 pins)
     - 0.58%
     - 0.74%
   * - power
     - 43.4 mW
     - 43.3 mW
   * - cell area, placed cells
     - 3,266.3 um2
     - 3,178.9 um2, 23,579
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - gate-level simulation
     - 16 of 16
     - 16 of 16

The hold miss and the slew miss are one path each. The flow's own
extraction read the hold path at +2.9 ps and the edge under 320 ps, so the
final stage now mends both by threshold-voltage swaps with a margin of
3 ps and 10 ps (commit c031419): on this routed database it swapped the
input buffer of the hold path to RVT, the flop that drives the slow scan
edge to SLVT and one AND gate to LVT, which left the flow's hold at
+4.1 ps. Not run yet: sign-off of the lane after the swaps.

IR is fed over the lane's 24 M5 pin shapes of each rail, which is where
the top's M8 via stacks land; the bump map feeds the top only.
