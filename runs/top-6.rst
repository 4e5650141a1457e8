top-6 and top-7: scan pins near their partitions, and the test pins at shift speed
==================================================================================

Two kinds of path were left in top-5. The scan inputs of lane 3 come from
ports at x = 185 to 192 um, and the lane's pins stand at x = 463 um under
the estimator, about 415 um away. The scan enable reached lane 3 at
380 ps, against a required time of 304 ps, because the lane's view gives
``scan_en_i`` a setup arc of 666 ps (its own scan-enable tree):

::

      0.89  380.07 v u_lane_3/scan_en_i (eq_lane)
   -665.67  304.33   library setup time
                     -75.74   slack (VIOLATED)

We made two changes.

* The north pins are placed in groups. Each partition's scan inputs and
  outputs stand on the north edge near its own scan pins: lane 0 from
  x = 20 to 36 um, lane 1 from 180 to 200 um, the estimator from 215 to
  260 um and lane 2 from 265 to 290 um. Lane 3 takes 295 to 318 um, the
  slots next to the clock, because no rows lie above the estimator. The
  ring, frame sync, resets, the two test pins and the top's own three
  chains keep the north-west, from 40 to 175 um. The wire to lane 3 falls
  to about 300 um.
* In implement mode only, the SDC gives ``scan_en_i`` and ``test_mode_i`` a
  setup multicycle of 10 (one 10 ns shift period) with the hold check
  kept at the launch edge. Func and shift hold both pins by case analysis,
  so sign-off sees no change. ``scan_in_i`` keeps its single-cycle check,
  since it reaches a scan input in func.

top-6 met timing with 19.1 ps to spare. Its worst path is still the scan
input of lane 3, now through the input buffer and three BUFx12f:

::

    500.00  500.00 ^ input external delay
      3.53  503.53 ^ scan_in_i[9] (in)
     47.42  550.96 ^ input556/Y (BUFx2_ASAP7_75t_L)
     59.78  610.73 ^ wire936/Y (BUFx12f_ASAP7_75t_R)
     42.66  653.39 ^ wire935/Y (BUFx12f_ASAP7_75t_R)
    125.77  779.17 ^ wire934/Y (BUFx12f_ASAP7_75t_R)
      8.49  787.65 ^ u_lane_3/scan_in_i[0] (eq_lane)
                     19.10   slack (MET)

The scan enable to lane 3 now has 8,623 ps of slack in implement mode.

top-7 repeats top-6 on commit b9a32b6, whose assertions wait for the first
reset. ``make`` synthesised and placed the lane and the estimator again in
the same build, and their abstracts differ slightly from lane-11 and
estimator-8 (see ``runs.csv``). Its worst path runs from the top's reset
register ``u_reset.core_q`` to ``pilot[1]``, with 12.6 ps to spare. The
picture ``top_place.png`` is from top-7.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - cells
     - route overflow
   * - top-4
     - -94.5
     - -382.5
     - -1.5
     - 4,740
     - 0
   * - top-5
     - -75.7
     - -137.9
     - -1.5
     - 4,786
     - 0
   * - top-6
     - 19.1
     - 0.0
     - -1.2
     - 4,756
     - 0
   * - top-7
     - 12.6
     - 0.0
     - -1.3
     - 4,761
     - 1

Open after these runs:

* The slew limit is met only in part. A session on top-6 listed 18 pins over
  320 ps, up to 358 ps, all on the west station's nets into
  ``u_lane_0/stream_west_i``. Repair fixes them before legalisation, which
  then lengthens some wires again.
* The multicycle on the test pins rests on the shift protocol, which holds
  ``scan_en_i`` and ``test_mode_i`` for many cycles. No proof or testbench
  assertion shows it yet.
* Neither sign-off mode times a change of ``scan_en_i`` or ``test_mode_i``,
  because both hold them by case analysis.
* The early sign-off run of the top after these SDC changes stopped before
  it read them, because its configuration asks for a typical view of the
  estimator that the estimator's build does not hold yet. The flow's own
  reader took the SDC without a warning in func, shift and implement modes,
  which stands in for it only until that run passes.
* The partitions' paths at the top are inside their abstracts and are not
  timed here.
