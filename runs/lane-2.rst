lane-2: register names and the west input budget
================================================

In lane-1 every flop was called ``_12607_`` and the like, because the
synthesis script never gave registers the names of the signals they drive.
No path could be traced to the RTL, and equivalence needs the names. We
added ``rename -wire`` after the generic passes. In lane-2 the same flop
reads ``accum_east_o[18]$_DFF_P_``.

lane-2 then showed what limited the lane at the SDC of that time:

::

    700.00  700.00 v input external delay
    ...
     2   17.07   97.77   44.68 1023.29 ^ _08596_/Y (AO21x2_ASAP7_75t_SL)
     1    0.76   18.95   59.25 1082.54 ^ _09044_/Y (OA21x2_ASAP7_75t_SL)
                 18.95    0.05 1082.59 ^ accum_east_o[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                -141.57   slack (VIOLATED)

``accum_west_valid_i`` selects the skid buffer's load for all 144 data
bits, so it passes a buffer tree of nine stages before its first register.
With 700 ps of the cycle outside the lane, 240 ps remain for that. The
constraints moved the west input budget to 570 ps before lane-3, and the
lane RTL changed at the same time, so lane-3 cannot separate the two
causes.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - lane-2
     - -141.6
     - -22,548.5
     - ``accum_west_valid_i`` to ``accum_east_o[18]``
   * - lane-3
     - -12.9
     - -67.9
     - ``scan_en_i`` to multiplier flops

Not checked: hold, which is repaired after the clock tree, and every
figure at the fast corner.
