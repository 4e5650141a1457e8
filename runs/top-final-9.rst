top-final-9: the top of this pass on the new die
================================================

The top on the 586.2 x 243.8 um die, with the hold repair margin of
top-grt-8, on lane-final-9's views and estimator-final-5. It was placed,
given its tree and routed in a build folder of its own at 4 threads, on
the estimator's views from its global route database (estimator-grt-12,
written with one corner a session), since the estimator's final views
came only after the top's route. The final stage (fill, extraction, the
threshold swaps and the GDS with both partitions merged) then ran on the
routed database with estimator-final-5's views and GDS, and its results
were copied into the build folder for sign-off. The make target was not
used for the final stage: called with another thread count, it would have
placed the top again. ``make`` from an empty build folder builds the top
on the partitions' final views throughout.

===============================  ====================  ====================
figure                           top-final-6           top-final-9
===============================  ====================  ====================
estimator view while built       tree stage            global route
hold repair margin               10 ps                 20 ps
global route setup / hold        -64.4 / +5.9 ps       -73.0 / +12.6 ps
detailed route                   0 violations          0 violations, 48 min
final setup / hold               -0.7 / -7.8 ps        -36.8 / +8.9 ps
threshold swaps                  4                     6
cells                            7,276                 8,330
===============================  ====================  ====================

Hold now holds through routing, and the scan inputs meet again after
extraction. Setup misses on one path class, the accumulation valid from
lane 3 into the copies of the first accumulation station's clock gate:

::

    endpoints worst_ps path
            1    -36.8 u_lane_3/accum_east_valid_o -> _5040__split_7
            1     -9.2 u_lane_3/accum_east_valid_o -> _5040__split_6

The lane gives the valid at its pin 520.7 ps after the top's clock edge,
and the top then spends 473 ps to the gate copy's enable: 103 ps on the
first wire from the pin, two gates, and four BUFx4f wire buffers to a copy
that the split by location put among its registers:

::

     520.71  962.33 ^ u_lane_3/accum_east_valid_o (eq_lane)
     103.28 1065.61 ^ wire918/Y (BUFx12f_ASAP7_75t_R)
      42.99 1423.78 ^ wire1214/Y (BUFx4f_ASAP7_75t_L)
      11.34 1435.12 ^ _5040__split_7/ENA (ICGx1_ASAP7_75t_L)
             -36.82   slack (VIOLATED)

The bus plan gives the top 500 ps from lane 3's pin to the station's
register, and a gate enable needs 52 ps of setup more. The fix is the
estimator receiver's: hold the station's gate copies next to the pin.
It was not made in this pass.
