top-2 to top-4: placement pulled by scan order, and one reset flop
==================================================================

top-2 missed by 143 ps on the accumulation bus into the estimator:

::

    0.00    0.00 ^ accum_north_valid$_SDFFE_PN0P_/CLK (SDFHx4_ASAP7_75t_SL)
   53.31   53.31 v accum_north_valid$_SDFFE_PN0P_/QN (SDFHx4_ASAP7_75t_SL)
   34.78   88.09 ^ _2779_/Y (CKINVDCx16_ASAP7_75t_SL)
  646.81  734.89 ^ u_estimator/accum_valid_i (eq_estimator)
                -143.26   slack (VIOLATED)

The station register stood at (20.9, 186.6) um, in the north-west corner,
480 um from the estimator pin it drives. Until then the floorplan step
stitched temporary chains in netlist order, so that no scan input was left
open, and global placement pulled each flop towards its chain neighbours.
From top-3 on, each scan flop shifts from its own output until global
placement, which gives the placer no chain nets, and the chains are
stitched by location after it. The accumulation and coefficient paths of
the top then met timing.

top-3 still missed by 233 ps, from one register to the reset input of all
five partitions. The top's RTL holds one reset register for each
partition, but they have the same input, and synthesis folded them into
one flop (``wreduce`` cut the four lane copies to one bit, and
``opt_merge`` joined the rest). The synthesis script now keeps the
registers that ``register_copies`` names in ``flow/top/setup.tcl``, and
``wreduce`` leaves kept cells alone. top-4 has six reset registers, and
their paths meet timing.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - top-2
     - -527.8
     - -22,652.1
     - ``scan_en_i`` to ``u_estimator/scan_en_i``
   * - top-3
     - -232.8
     - -1,483.3
     - ``core_rst_n`` to ``u_lane_0/rst_ni``
   * - top-4
     - -94.5
     - -382.5
     - ``scan_in_i[*]`` to ``u_lane_3/scan_in_i[*]``

Every path that still misses in top-4 carries scan: ``scan_in_i`` to
lane 3 and ``scan_en_i`` to lane 3 and to the east station. The flow times
the scan enable at the functional period (implement mode), and the top
and lane SDCs each give 500 ps of the cycle to the scan input outside
them, which leaves nothing for the wire between them. Both belong to the
shift mode's 10 ns period. The partitions' paths are inside their
abstracts and are not timed here.
