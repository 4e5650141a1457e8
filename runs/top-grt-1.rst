top-grt-1: the top at global route on the supply-pin branch's early views
=========================================================================

Built outside main on 8 threads from synthesis to global route, with the
lane's views from lane-final-5 and the estimator's tree-stage views from
estimator-cts-8, on the flow of commit af04f66 (two fixed channel
repeaters per lane-3 scan input, leaf split at 40 um).

::

    setup_wns_ps -37.5    setup_tns_ps -193.1    hold_wns_ps -0.6

    endpoints worst_ps path
            1    -37.5 scan_in_i[*] -> u_lane_3/scan_in_i[*]
            3    -33.9 u_accum_station_0.skid_valid_q$_SDFF_PN0_ -> accum_middle[*]$_DFFE_PP_

No clock pin was over 60 ps and the lane-3 scan inputs had about 29 ps
of slew (458 ps in top_full_3).

* Scan input to lane 3: 318 ps of wire from the north port to the lane's
  pin. The channel repeater at the west end of the channel drove the
  138 um to the one beside the pin in 150 ps at SS. The floorplan now
  puts repeaters at most 46 um apart along the channel.
* Accumulation station: ``skid_valid_q`` was clocked 221 ps after
  ``accum_middle``, through a repair buffer that the leaf move had taken
  away from its load. Commit 3c6e0e6 moves only the tree builder's own
  leaf buffers.

Not run: detailed routing and sign-off of this build; its views were the
estimator's tree-stage ones.
