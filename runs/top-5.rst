top-5: a slew limit on the partitions' pins
============================================

top-4 missed by 94.5 ps on the scan inputs of lane 3. The wire from the
port's input buffer to the lane pin was one unbuffered net of 72 fF:

::

    500.00  500.00 ^ input external delay
     10.63  510.63 ^ scan_in_i[9] (in)
     33.77  544.40 ^ input556/Y (BUFx24_ASAP7_75t_SL)       72.01 fF
    356.89  901.29 ^ u_lane_3/scan_in_i[0] (eq_lane)        slew 1077.03
                   -94.54   slack (VIOLATED)

Repair found 48 slew violations in top-4 and none of them on this net.
The port stands on the north edge at x = 185.2 um, and the lane pin at
(463.0, 106.7) um, under the estimator, so the wire is about 415 um long.
The partitions' timing views are written by ``write_timing_model`` and
carry neither a ``max_transition`` on their input pins nor a
``default_max_transition``, so the 1,077 ps slew at the lane pin broke no
limit. The setup arc of the view is scalar, so the timer does not charge
the slow edge to the lane either. Setup repair then only sized the driver
up to BUFx24, which does little against the wire's own resistance. A
session on the placed top-4 with ``set_max_transition 320`` added listed
the three lane 3 scan inputs first (1,077, 1,065 and 1,054 ps), then
``u_estimator/commit_i`` (815 ps), the scan inputs of lane 2 (633 to
651 ps), lane 0 (490 to 505 ps) and the estimator (380 to 465 ps).

The top's SDC now sets the kit's default slew limit of 320 ps on the whole
design, so it also binds the partition pins. Repair found 63 slew
violations instead of 48. The wire from ``scan_in_i[11]`` to lane 3, for
example, now runs through three BUFx16f.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - cells
     - worst path
   * - top-4
     - -94.5
     - -382.5
     - 4,740
     - ``scan_in_i[9]`` to ``u_lane_3/scan_in_i[0]``
   * - top-5
     - -75.7
     - -137.9
     - 4,786
     - ``scan_en_i`` to ``u_lane_3/scan_en_i``

One scan input of lane 3 still missed by 7.0 ps. The input buffer and
three repeaters over 415 um take 342 ps. The paths left in top-5 were:

::

    endpoints worst_ps path
            1    -75.7 scan_en_i -> u_lane_3/scan_en_i
            1    -28.0 scan_en_i -> u_estimator/scan_en_i
            1    -27.1 scan_en_i -> u_lane_0/scan_en_i
            1     -7.0 scan_in_i[*] -> u_lane_3/scan_in_i[*]

Because the stamps in that build differed, ``make place-top`` synthesised and placed the lane and the estimator
again before the top. Both repeated lane-11 and estimator-8 exactly, so
the abstracts are those of top-4.
