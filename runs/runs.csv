run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,route_overflow,drc,cell_area_um2,utilisation_pct,cells,change
lane-1,lane,3_place,-111.0,-14069.0,-12.0,not measured,not routed,2942.6,53.4,20834,first lane RTL (2851 flops); pins over the whole edge; SDC west input budget 700 ps
lane-2,lane,3_place,-141.6,-22548.5,-13.0,not measured,not routed,2944.9,53.5,20879,registers named after the signal they drive
lane-3,lane,3_place,-12.9,-67.9,-13.4,not measured,not routed,2868.6,52.9,20489,lane RTL with 2655 flops; SDC west input budget 570 ps
lane-4,lane,3_place,-8.3,-146.4,-13.0,12201 congested gcells (total not parsed),not routed,2867.7,52.9,20416,synthesis without the early check passes
lane-5,lane,3_place,-3.3,-4.2,-13.5,2253,not routed,2864.4,52.8,20426,edge pins below the memories
lane-6,lane,3_place,-5.0,-70.5,-13.0,112,not routed,2844.1,52.6,20311,first memory on the west core edge; pilot channel 18 um
lane-7,lane,3_place,-1.8,-1.8,-14.3,1,not routed,2847.9,52.6,20336,coefficient channel 10 um
lane-8,lane,3_place,-2.6,-2.8,-14.3,2,not routed,2903.8,53.1,20843,fanout limit of 32 during design repair
lane-9,lane,3_place,7.2,0.0,-13.1,172,not routed,2911.6,53.1,20700,scan flops shift from their own output until global placement; lane RTL with 2657 flops
lane-10,lane,3_place,8.0,0.0,-12.9,154,not routed,2918.0,53.2,20740,lane RTL update (accumulation station)
lane-11,lane,3_place,8.0,0.0,-12.9,154,not routed,2918.0,53.2,20740,synthesis keeps register copies apart (no copies in the lane); repeats lane-10 exactly
estimator-1,estimator,3_place,-297.1,-169539.6,-13.7,not finished (stopped after 25 min),not routed,7500.3,52.1,48311,first estimator RTL (49020 cells); 313.2 um core
estimator-2,estimator,3_place,-286.3,-330446.6,-13.3,42244,not routed,7114.8,48.8,45240,estimator RTL with 45664 cells; 326.2 x 94.0 um core; 20 um channels
estimator-3,estimator,3_place,-240.0,-250.6,-13.5,4020,not routed,7158.3,49.0,45741,246.7 x 124.2 um core with a 40 um band below the memories
estimator-4,estimator,3_place,-2.0,-18.2,-13.7,2502,not routed,7152.5,48.9,43792,estimator RTL with 8253 flops; first memory on the west core edge; 24 um channels
estimator-5,estimator,3_place,-1.9,-19.9,-13.5,5617,not routed,5818.4,44.6,35080,estimator RTL with 7168 flops; floorplan as estimator-4
estimator-6,estimator,3_place,-10.6,-196.8,-13.7,2699,not routed,5837.9,44.6,35171,scan flops shift from their own output until global placement
estimator-7,estimator,3_place,-0.0,-0.0,-13.9,1474,not routed,5877.6,50.4,35739,219.0 x 124.2 um core derived from the estimator RTL with 7168 flops
estimator-8,estimator,3_place,-0.0,-0.0,-13.9,1474,not routed,5877.6,50.4,35739,synthesis keeps register copies apart (none in the estimator); repeats estimator-7 exactly
top-1,top,3_place,-623.0,-256907.0,-1.2,0,not routed,789.1,69.9,4687,partitions as abstracts of lane-6 and estimator-1
top-2,top,3_place,-527.8,-22652.1,8.4,7,not routed,1256.3,65.4,6583,die 560.2 x 243.8 um; abstracts of lane-8 and estimator-5
top-3,top,3_place,-232.8,-1483.3,-1.4,0,not routed,796.5,62.5,4751,scan flops shift from their own output until global placement; abstracts of lane-10 and estimator-7
top-4,top,3_place,-94.5,-382.5,-1.5,0,not routed,796.6,62.5,4740,one reset register per partition kept apart in synthesis; abstracts of lane-11 and estimator-8
lane-cts-1,lane,4_cts,1.3,0.0,-50.8,not routed,not routed,3242.0,55.7,25030,clock tree on lane-8; memory clock pins on the nearest register leaf
lane-cts-2,lane,4_cts,0.6,0.0,6.3,not routed,not routed,3203.7,55.4,24496,memory clock buffers two levels above the nearest leaf
lane-cts-3,lane,4_cts,5.2,0.0,7.4,not routed,not routed,3158.5,55.0,23350,memory clock buffers on the register tree root; BUFx12 and BUFx16f tree; unrecorded placement after lane-8
lane-grt-1,lane,5_1_grt,not measured,not measured,not measured,18 (GRT-0116),not routed,not measured,not measured,not measured,global route of lane-cts-3 at a layer adjustment of 0.25
lane-cts-4,lane,4_cts,3.7,0.0,8.2,not routed,not routed,3172.1,55.1,23289,clock tree of lane-cts-3 on lane-9
lane-grt-2,lane,5_1_grt,not measured,not measured,not measured,8 (GRT-0116),not routed,not measured,not measured,not measured,layer adjustment 0.15 on M3 and 0.10 on M5
lane-cts-5,lane,4_cts,5.3,0.0,5.3,not routed,not routed,3215.8,55.5,23850,clock tree of lane-cts-3 on lane-10
lane-grt-3,lane,5_1_grt,1.4,0.0,9.5,0,not routed,3266.3,55.8,24460,layer adjustment 0.20 / 0.10 / 0.20 / 0.05 on M2 to M5
lane-final-1,lane,6_final,24.6,0.0,7.2,0,0,3266.3,55.8,24460,detailed route of lane-grt-3 (0 violations); fillers of every flavour; GDS; extracted parasitics
lane_full_1,lane,signoff,24.6,0.0,0.7,0,0,3266.3,55.8,24460,first sign-off run of lane-final-1: FAIL on gatesim and rtl and record; timing and layout and decks pass
estimator-cts-1,estimator,4_cts,0.6,0.0,1.1,not routed,not routed,6956.2,54.3,47483,lane clock plan on estimator-7; 7949 hold buffers
estimator-grt-1,estimator,5_1_grt,not measured,not measured,not measured,0,not routed,not measured,not measured,not measured,stopped in hold repair at -199 ps; register latencies spread over 292 ps on routed parasitics
top-5,top,3_place,-75.7,-137.9,-1.5,0,not routed,808.0,62.5,4786,SDC slew limit of 320 ps on the whole top (the partition views have none); abstracts of lane-11 and estimator-8
top-6,top,3_place,19.1,0.0,-1.2,0,not routed,801.8,62.5,4756,scan pins of each partition on the north edge near it; implement-mode setup multicycle of 10 from scan_en_i and test_mode_i; abstracts as top-5
top-7,top,3_place,12.6,0.0,-1.3,1,not routed,804.5,62.5,4761,top-6 on commit b9a32b6 (assertions wait for the first reset); lane and estimator placed again in the same build (3.4 ps and -3.3 ps; 20671 and 35601 cells)
estimator-cts-2A,estimator,4_cts,-189.5,not measured,-120.8,not measured,not routed,not measured,not measured,not measured,lane clock plan again without repair; global route without repair: hold -222.9 ps and TNS -198557 ps; latencies 412 to 557 ps (p5 to p95)
estimator-cts-2C,estimator,4_cts,not measured,not measured,-103.6,not measured,not routed,not measured,not measured,not measured,clock gates split at 40 registers; global route without repair: hold TNS -98356 ps; latencies 399 to 489 ps
estimator-cts-2I,estimator,4_cts,not measured,not measured,-103.5,not measured,not routed,not measured,not measured,not measured,C with memory clock buffers two levels above the leaf; global route without repair: hold TNS -104987 ps; latencies 393 to 475 ps and max 545 ps
top-cts-1,top,4_cts,4.0,0.0,-51.7,not routed,not routed,1083.7,62.7,6600,partition pins on branches of their own and chains balancing every level at the slow corner; development views; west station 42 to 59 ps after the mean
top-cts-2,top,4_cts,not measured,not measured,not measured,not routed,not routed,not measured,not measured,not measured,port registers' leaf buffers moved up or delayed toward the mean; did not converge in four rounds; not kept
top-cts-3,top,4_cts,-0.0,0.0,1.0,not routed,not routed,not measured,not measured,not measured,west and east port registers on local trees and branches of their own; groups within 20 ps of the mean at the fast corner; 1073 hold buffers; development views
estimator-cts-3,estimator,4_cts,not measured,not measured,-53.4,not routed,not routed,not measured,not measured,not measured,estimator RTL without redundant registers on the split-gate clock plan; hold repair stopped at the tool's 20% buffer limit (RSZ-0060) after 8159 buffers at -53.4 ps on configuration inputs
estimator-grt-2,estimator,5_1_grt,not measured,not measured,not measured,18 (GRT-0116),not routed,not measured,not measured,not measured,first global route after the tree stage's 11286 hold buffers; 16 overflows on M4 and 2 on M3 at the lane's layer adjustments
estimator-grt-3,estimator,5_1_grt,not measured,not measured,not measured,10 (GRT-0116),not routed,not measured,not measured,not measured,M4 adjustment 0.10: one global cell at the top of the first memory channel beside the memory pins still overflowed
lane-final-2,lane,6_final,11.4,0.0,2.9,0,0,3178.9,55.2,23579,lane rebuilt on the RTL without redundant registers; global route hold repaired in rounds (+5.3 ps after the first)
lane_full_3,lane,signoff,11.4,0.0,-0.02,0,0,3178.9,55.2,23579,sign-off of lane-final-2: FAIL on one hold path (-0.02 ps) and one 325 ps edge; rtl check pairs every register
estimator-grt-4,estimator,5_1_grt,-115.6,-9147.2,-498.2,10 (allowed),not routed,not measured,not measured,not measured,first global route allowed to keep its one congested cell; setup repair left -115.6 ps at split gate enables; hold repair found 1639 endpoints (worst -498 ps on scan inputs of the averager) and was stopped after 110 iterations
estimator-cts-4,estimator,4_cts,-65.6,-483.4,-12.2,not routed,not routed,7144.8,55.0,48659,frozen RTL; split-gate clock plan; hold repair allowed 40% new buffers: 11286 hold buffers
estimator-grt-5,estimator,5_1_grt,-403.9,-45998.3,-474.3,one congested cell allowed,not routed,not measured,55.0,48659,global route without repair; detailed routing at 3019 violations in its third iteration when the pass ended
top-final-1,top,6_final,-44.4,-3949.3,-8.5,0,0,1075.3,62.7,7083,top on the lane's final views and the estimator's tree-stage views; branches balance the levels within -30 to +17 ps at SS; 0 router violations; GDS with partition cells
lane_full_4,lane,signoff,11.4,0.0,1.2,0,0,3178.9,55.2,23579,SIGNOFF PASS eq_lane after three threshold-voltage swaps in the final stage; figures recorded
estimator-route-1,estimator,5_route,not measured,not measured,not measured,one congested cell allowed,4 router violations (database not kept),not measured,55.0,48659,detailed route of estimator-grt-5 on 4 threads: 64 iterations in 4 h 21 min; 4 violations at memory pins; the stage stopped before saving
estimator-cts-5,estimator,4_cts,-41.7,-142.0,3.4,not routed,not routed,6993.5,54.5,46664,estimator rebuilt from synthesis at 8 threads on commit 9910ee6; tree built on the extracted clock-wire figures (0.09 fF/um); 9331 hold buffers
estimator-grt-6,estimator,5_1_grt,-344.6,-44881.3,-550.2,one congested cell allowed,not routed,6993.5,54.5,46664,global route without repair of estimator-cts-5; clock and bus nets between memory channels routed around the memories (net of 57 um half perimeter on 227 um of guides)
lane-final-3,lane,6_final,11.4,0.0,4.1,0,0,3178.9,55.2,23579,lane rebuilt from an empty build folder on commit 9910ee6 at 4 threads; same figures as lane-final-2
lane_full_5,lane,signoff,11.4,0.0,1.2,0,0,3178.9,55.2,23579,SIGNOFF PASS eq_lane (27 checks) on lane-final-3; figures equal lane_full_4's
top-final-2,top,6_final,-16.6,-18.7,0.6,0,0,1081.4,62.7,7198,top on lane-final-3's views and estimator-cts-5's tree-stage views; clock wires estimated at 0.09 fF/um; floorplan to GDS in 1 h 23 min at 4 threads
top_full_1,top,signoff,-16.6,not measured,-10.2,0,not run (no estimator GDS),1081.4,62.7,7198,first full sign-off run of the top: FAIL; drc lvs ir power levels not run without the estimator's GDS; setup -16.6 ps SS; hold -10.2 ps FF; slew 424.7 ps on u_lane_3/scan_in_i[1]
estimator-route-2,estimator,5_route,not measured,not measured,not measured,one congested cell allowed,0,6993.5,54.5,46664,detailed route of estimator-grt-6 on 8 threads: clean at iteration 21 after 4 h 22 min; repair stage had nothing to do
estimator-final-1,estimator,6_final,-246.9,-47692.0,-357.5,one congested cell allowed,0,6993.5,54.5,46664,fill and GDS of estimator-route-2; extracted parasitics; views written one corner a session
estimator_full_1,estimator,signoff,-246.9,not measured,-357.5,0,0,6993.5,54.5,46664,first full sign-off run of the estimator: FAIL on structure slack clocks electrical record; drc lvs ir (0.87%) power pass
own_checks_1,all,own checks,-246.8,not measured,-357.5,not measured,not measured,not measured,not measured,not measured,flat timing FAIL (estimator inside; accumulation bus into the estimator hold -250.6 ps FF; fft_align_o -441.4 ps); scan shift pass at every level; four-state pass
top_full_2,top,signoff,-16.6,not measured,-157.8,0,not finished,1081.4,62.7,7198,sign-off of top-final-2 with the routed estimator's views and GDS: lvs ir macros slack electrical clocks fail; drc unfinished at the end of the pass
estimator-cts-6,estimator,4_cts,-7.9,-48.0,-3.3,not routed,not routed,6964.6,54.4,45662,estimator from synthesis at 8 threads with placement density 0.45 on the channel clock plan (commit 10559aa's flow and the density of 5268f8d); 216 gate copies; 6577 hold buffers
estimator-grt-7,estimator,5_1_grt,-123.1,-20032.9,-81.0,0,not routed,6964.6,54.4,45662,global route without repair of estimator-cts-6; no overflow (14 at density 0.62); experiment D: repair at this stage converges (hold -81.0 to -11.3 ps in one round)
estimator-route-3,estimator,5_route,not measured,not measured,not measured,0,1 router violation (spacing to a memory obstruction) taken to the final stage,6964.6,54.4,45662,detailed route of estimator-grt-7 on 8 threads in 1 h 51 min (4 h 2 min at density 0.62); the repair stage stopped on DRT-1231 and was left out for this level
estimator-final-2,estimator,6_final,-133.2,-17154.2,-92.2,0,1 router violation,6964.6,54.4,45662,fill and GDS of estimator-route-3; 222 threshold-voltage swaps; extracted parasitics; 287 pins over the slew limit (none repaired at global route); views one corner a session
top-final-3,top,6_final,-26.8,-26.9,-3.1,0,0,1075.0,62.7,7113,top on lane-final-3's views and estimator-cts-6's tree-stage views; partitions' GDS read into the top's GDS; M9 straps on the bumps; four-row M5-to-M8 stacks; ICGx4 port gates; balance taken again each round (levels -4.2 to +17.2 ps at SS); floorplan to GDS in 1 h 26 min at 4 threads
estimator_full_2,estimator,signoff,-133.2,not measured,-92.2,0,1 router violation,6964.6,54.4,45662,second full sign-off run of the estimator (estimator-final-2): FAIL on routing slack clocks electrical; drc lvs ir (0.61%) power pass; recorded
top_full_3,top,signoff,-26.8,not measured,-6.8,0,28 M4.S.2 markers,1075.0,62.7,7113,third full sign-off run of the top (top-final-3): FAIL on ir drc slack clocks electrical levels; lvs and macros pass; IR 11.8% with the fixed feed points; recorded
own_checks_2,all,own checks,-133.2,not measured,-92.2,not measured,not measured,not measured,not measured,not measured,flat timing FAIL (hold lane 3 to east station -8.3 ps FF; lane 3 to top station -2.9 ps FF; fft_align_o -469.3 ps; inside the estimator and the top); accumulation bus into the estimator now meets hold (+2.5 ps FF); targets estimator utilisation 54.4% fails; scan shift pass (estimator 8 chains and top 23 chains); four-state pass
lane-final-4,lane,6_final,15.3,0.0,3.1,0,0,3176.9,55.2,23573,make_signoff_1 on commit 10abee4 from an empty build folder; chains end at their ports; no supply vias at the memories' pin columns; 48 minutes at 4 threads
lane_full_6,lane,signoff,13.7,not measured,3.3,0,0,3176.9,55.2,23573,SIGNOFF FAIL eq_lane on clocks only: one clock pin at 67.9 ps TT against 60 (a 50 um leaf); IR 0.78%
estimator-cts-7,estimator,4_cts,0.3,0.0,-9.9,not routed,not routed,6880.7,54.1,44537,make_signoff_1 on commit 10abee4 from an empty build folder at 8 threads; chains end at their ports
estimator-grt-8,estimator,5_1_grt,-97.4,-11585.4,-23.6,0,not routed,7225.0,55.3,48421,repair at global route again: setup repair to -45.6 ps then three hold rounds (-45.7 -16.1 -23.6 ps) that took setup back to -97.4 ps
estimator-route-4,estimator,5_route,not measured,not measured,not measured,0,0,7225.0,55.3,48421,detailed route clean in 1 h 38 min at 8 threads
estimator-final-3,estimator,6_final,-80.4,-5135.5,-11.2,0,0,7225.0,55.3,48421,fill GDS and views; synthesis to views 3 h 13 min
estimator_full_3,estimator,signoff,-80.4,not measured,-16.7,0,0,7225.0,55.3,48421,SIGNOFF FAIL eq_estimator: slack clocks electrical; routing only on its stale pending row; drc lvs ir (0.85%) power pass
top-final-4,top,6_final,8.8,0.0,2.4,0,0,1061.8,62.7,6915,make_signoff_1 on the partitions' final views of the same run at 8 threads; floorplan to GDS 42 minutes
top_full_4,top,signoff,21.1,not measured,-13.8,0,0,1061.8,62.7,6915,SIGNOFF FAIL eq_top: ir 11.8% slack (hold) clocks (94.4 ps TT on 40 pins) electrical (scan_in 467.6 ps) levels; drc passes (only its stale pending row fails)
own_checks_3,all,own checks,-80.4,not measured,-31.9,not measured,not measured,not measured,not measured,not measured,flat timing FAIL (estimator inside; lane 3 to east station hold -9.6 ps FF; whole design hold -31.9 ps FF; fft_align_o -486.5 ps); targets estimator utilisation 55.3% fails; scan shift pass at every level; four-state pass
make_signoff_1,all,make signoff,not measured,not measured,not measured,not measured,not measured,not measured,not measured,not measured,make -k -j4 signoff from an empty build folder on commit 10abee4: 4 h 30 min wall clock; no level signs off
estimator-cts-8,estimator,4_cts,0.6,0.0,2.5,not measured,not measured,6991.5,54.5,45636,"supply-pin branch: one difference_shift_q copy per averager shifter; tree stage at 8 threads (estimator-cts-7: setup +0.3 ps, hold -9.9 ps)"
lane_full_7,lane,signoff,12.0,not measured,3.8,0,0,not measured,not measured,not measured,SIGNOFF FAIL eq_lane on ir only: VDD 1.08% against 1.0% (no VDD pin box near the memories at the north edge); clocks pass with the 40 um leaf split
top-grt-1,top,5_1_grt,-37.5,-193.1,-0.6,0,not measured,1102.2,62.7,7337,supply-pin branch at af04f66 on lane-final-5 and estimator-cts-8 views; scan_in to lane 3 -37.5 ps through one 138 um channel segment; skid_valid clocked 221 ps late through a moved repair buffer (fixed in 3c6e0e6)
lane-final-6,lane,6_final,11.9,0.0,5.3,0,0,3191.7,55.3,23746,supply-pin branch: straps ending under an M8 strap keep a clipped pin box (264 boxes a net); 4 threads
lane_full_8,lane,signoff,12.0,not measured,3.8,0,0,3191.7,55.3,23746,SIGNOFF PASS eq_lane: IR 0.81% VDD and 0.88% VSS; clock slew 23.1 ps TT; port skew 19.6 ps
estimator-wide-1,estimator,5_1_grt,-66.6,-9008.8,-90.7,not measured,not routed,6928.4,51.5,44805,core 4272 sites (11.7 um wider); tree stage utilisation 51.5% setup -15.5 hold +4.2; stopped after the first hold round at global route
estimator-grt-9,estimator,5_1_grt,-87.5,-19660.7,-26.6,0,not routed,7376.5,55.9,50192,supply-pin branch on 8 threads; slot_q to g_store -87.5 ps (register tree 127 ps after the slot gates); rst_ni to u_inverse.entry_valid_q -86.9 ps
estimator-final-4,estimator,6_final,-63.7,-9566.4,-10.1,0,0,7376.5,55.9,50192,detailed route ended with 0 violations; VT ECO 2 hold and 32 slew swaps
estimator_full_4,estimator,signoff,-63.7,not measured,-9.6,0,0,7376.5,55.9,50192,SIGNOFF OPEN eq_estimator: slack (setup slot_q to g_store; hold scan_in 5 endpoints) clocks (port skew 57.0 ps) electrical (14 pins 401 ps); clock slew 34.1 ps; IR 0.54%
own_checks_4,all,own checks,-63.6,not measured,-3.9,not measured,not measured,not measured,not measured,not measured,flat timing FAIL (estimator inside setup -63.6 ps; lane 3 to east station hold -3.9 ps FF; fft_align_o -500.5 ps); targets estimator utilisation 55.9% fails; scan shift pass at every level; four-state pass
top-grt-2,top,4_cts,not measured,not measured,not measured,not measured,not routed,not measured,62.7,not measured,trial top on estimator tree-stage views: a 30 ps hold margin stopped the tree stage's hold repair (RSZ-0060 after 2883 buffers); with a 20 ps early input hold in implement mode two resized fixed channel repeaters overlapped (DPL-0033); third try reached global route at -70.8 ps
top-final-5,top,6_final,-10.5,-43.2,-1.9,0,0,1103.4,62.7,7389,floorplan to GDS on 8 threads on lane-final-6 and estimator-final-4 views; channel repeaters 46 um apart; implement-mode input hold 20 ps early
top_full_5,top,signoff,-15.8,not measured,3.8,0,0,1103.4,62.7,7389,SIGNOFF FAIL eq_top on stale pending rows only (ir 1.65%/1.78% and electrical now pass); open: slack (fft_bins setup -15.8 ps) clocks (port skew 59.6 ps cr_data_o) levels (estimator open)
lane-final-7,lane,6_final,20.1,0.0,4.7,0,0,3119.3,53.3,22887,core 2416 sites (130.46 um) for the 2.4:1 outline; floorplan to GDS 45 minutes at 4 threads
lane_full_9,lane,signoff,16.5,not measured,-4.8,0,0,3119.3,53.3,22887,SIGNOFF FAIL eq_lane on slack only: hold -4.8 ps at FF on 7 stream station inputs (-0.5 ps at TT); IR 0.86%/0.88%; port skew 16.7 ps; clock slew 24.0 ps
estimator-cts-9,estimator,4_cts,-29.7,-201.8,-2.0,not measured,not routed,6976.7,50.6,45761,core 4360 sites (52% target) and the reset registered per unit; 10 threads; register clock 300 to 420 ps at SS
estimator-grt-10,estimator,5_1_grt,-92.8,-9157.4,-145.9,0,not routed,not measured,not measured,not measured,setup -199.5 ps before repair; hold repair stalled at -129.7 ps on the averager's scan inputs after 40 minutes and was stopped
top-cts-4,top,4_cts,-452.1,-4318.5,8.4,3,not routed,1825.3,62.9,8583,trial on the 586.2 x 243.8 um die with lane-final-7 and estimator-cts-9 views; branches within 23 ps of the stations at SS; stations placed in the north-west region far from their pins (cause not found); stopped in global route
lane-final-8,lane,6_final,23.2,0.0,5.2,0,0,3285.8,54.5,25172,hold repair to 20 ps at the tree and global route stages; tree stage to GDS 52 minutes at 4 threads
lane_full_10,lane,signoff,37.8,not measured,-0.8,0,0,3285.8,54.5,25172,SIGNOFF FAIL eq_lane: hold -0.8 ps at FF on 2 stream station inputs; slew 332.2 ps on one scan link; IR 0.83%/0.88%; port skew 20.0 ps
top-grt-3,top,5_1_grt,-63.0,-181.8,2.9,0,not routed,1097.7,60.9,7080,trial on the 586.2 x 243.8 um die with lane-final-7 and estimator-cts-10 views; stations start at their columns; branches within 16.2 ps of the stations' mean at SS; setup misses only on scan inputs
estimator-tree-1A,estimator,4_cts,-6.5,-8.7,-7.3,not measured,not routed,6960.1,54.3,45656,today's clock plan on 4 threads from the 4056-site placement; register clock 329 to 392 ps at SS; global route without repair: 404 to 503 ps and hold -84.0 ps on 758 endpoints; slot_q 36.1 ps after g_store
estimator-tree-1B,estimator,4_cts,-61.3,-281.9,-1.0,not measured,not routed,6754.5,53.6,42513,region tree with the trunk in place before the builder; register mean 551 ps at SS; memories on the region roots 230 ps before their writers at global route; global route without repair: setup -266.9 ps and hold -10.0 ps
estimator-tree-1C,estimator,4_cts,-16.3,-70.1,6.0,not measured,not routed,6736.9,53.5,42400,region tree with the builder's tree above the roots removed and a trunk fed from the west; register clock 347 to 410 ps at SS; global route without repair: 387 to 473 ps and hold -8.2 ps on 19 endpoints
estimator-tree-1D,estimator,4_cts,-43.6,-144.0,5.0,not measured,not routed,6736.0,53.5,42375,region tree with a trunk fed to the middle of the band; register clock 338 to 414 ps at SS; global route without repair: 405 to 482 ps and hold -8.2 ps on 26 endpoints
estimator-tree-1E,estimator,5_1_grt,-124.6,-1063.4,8.4,0,not routed,6891.4,54.1,43767,route stage of estimator-tree-1D on 4 threads in 23 minutes; hold met after two rounds (715 and 231 hold buffers); setup fails on accum_valid_i and accum_i into the receiver's clock gates
estimator-cts-10,estimator,4_cts,-6.5,-8.7,-7.3,not measured,not routed,6960.1,54.3,45656,4056 sites with the reset registered per unit; 10 threads; single register tree
estimator-grt-11,estimator,5_1_grt,-68.0,-1727.1,-17.3,0,not routed,7374.2,55.9,50566,"reset registered per unit: setup TNS -1727 ps against -19661 ps in estimator-grt-9; stage took 1 h 48 min, mostly hold rounds; detailed route still running at this landing"
lane-final-9,lane,6_final,26.3,0.0,12.8,0,0,3362.7,55.1,26172,hold repair 20 ps at the tree stage and 25 ps at global route with slew to a 25% margin; targets check pass; scan shift pass
lane_full_11,lane,signoff,30.1,not measured,4.7,0,0,3362.7,55.1,26172,SIGNOFF PASS eq_lane on 2416 sites: IR 0.83%/0.88%; port skew 16.5 ps; clock slew 22.0 ps; worst slew 290.7 ps; 43.5 mW
gate_latency_1,top,gate-level latency,not measured,not measured,not measured,not measured,not routed,not measured,not measured,not measured,Icarus on lane-final-9's netlist and the synthesis netlists of the estimator and a trial top: 10 cycles on all four subcarriers over 1405 results; GATE LATENCY PASS
gate_latency_fault_1,top,gate-level latency fault,not measured,not measured,not measured,not measured,not routed,not measured,not measured,not measured,lane 2 fed its bins a cycle early: subcarrier 2 at 9 cycles; the check fails as expected
estimator-grt-12,estimator,5_1_grt,-28.4,-2068.6,0.7,0,not routed,6926.1,54.2,44837,receiver cells in a region above the south pins on the region-by-region tree; accumulation ports off the worst list; slot counter to store entries left
top-final-6,top,6_final,-0.7,-0.7,-7.8,0,0,1112.7,60.9,7276,trial on lane-final-9 views and the estimator's tree-stage views of this pass; 4 threads; scan inputs met after extraction; hold lost 14 ps on the station branches from global route
top-final-7,top,5_1_grt,-25.2,-84.0,-20.5,0,not routed,not measured,60.9,not measured,trial: long clock wires buffered again after the leaf split; tree-stage hold +8.9 ps but west input ports -20.5 ps at global route (stations' mean 36 ps earlier at FF); taken out; two variants stopped in detailed routing
top-grt-8,top,5_1_grt,-73.0,-357.3,11.0,0,not routed,not measured,60.9,8343,trial: hold repair margin 20 ps at the top; hold met after one round; setup misses only on scan inputs
estimator-route-4,estimator,5_2_route,not measured,not measured,not measured,0,31 at stop,not measured,not measured,not measured,detailed route of estimator-grt-12 stopped by the kernel (out of memory) in its fifth iteration when two trial top routers ran beside it
estimator-final-5,estimator,6_final,-57.8,-3989.6,-5.2,0,0,6926.1,54.2,44837,detailed route again (0 violations in 70 minutes); setup lost 29 ps on the slot counter against the store entries (regions 70 ps apart after extraction)
top-final-9,top,6_final,-36.8,-46.1,8.9,0,0,1189.5,61.0,8330,top of this pass: built on the estimator's global-route views with hold repaired to 20 ps; final stage on estimator-final-5's views; setup misses on lane 3's accumulation valid into the first station's gate copies
own_checks_5,all,own checks,-57.8,not measured,-5.2,0,0,not measured,not measured,not measured,make -k -j3 own-checks on lane-final-9 estimator-final-5 top-final-9: targets lane and top pass and estimator fails at 54.2%; scan shift; four-state and gate latency pass; flat timing fails on lane 3 to the first top station (-23.9 ps) and inside the estimator
estimator_full_5,estimator,signoff,-57.8,-3999.0,-5.2,0,0,6926.1,54.2,44837,SIGNOFF FAIL: open slack and electrical; port skew passes at 36.7 ps (the pending row removed); record differs until estimator_full_6; IR 0.43%/0.42%; 45.5 mW
estimator_full_6,estimator,signoff,-57.8,-3999.0,-5.2,0,0,6926.1,54.2,44837,SIGNOFF OPEN: slack and electrical; port skew 36.7 ps; figures recorded
top_gatesim_1,top,signoff gatesim,not measured,not measured,not measured,0,0,not measured,not measured,not measured,signoff --only gatesim on top-final-9 with the estimator's checks arming after a two-cycle reset: 16 of 16 pass (8 failed in top_full_6)
top_full_6,top,signoff,-36.8,-46.1,7.7,0,0,1189.5,61.0,8330,"SIGNOFF FAIL: gatesim (estimator check, fixed in top_gatesim_1), macros (LEF obstructions from the early estimator views), electrical; open slack, clocks (clock slew 60.6 ps), levels; goals pass at 2.404:1; port skew 40.4 ps; IR 1.87%; 223.7 mW"
top-grt-10,top,5_1_grt,-170.8,not measured,-79.7,congested,not routed,not measured,60.7,not measured,trial on lane-final-9 and estimator-final-5 views; fixed BUFx4 beside each of lane 3's 145 accumulation outputs; leaves split at 30 um; slew margin 25%; hold repair rounds crowded the east column and global route ended congested (GRT-0116)
estimator-grt-13,estimator,5_1_grt,-28.4,-1483.9,4.3,0,not routed,6952.8,54.3,45143,trial on estimator-final-5's placement: slot counter on an earlier branch (80 ps lead at the tree stage; lost in routing since the branch came from another region); memory lead 70 ps; slew margin 25%
top-grt-11,top,5_1_grt,-75.0,-4528.3,2.4,0,not routed,1218.6,61.0,8626,trial: fixed buffer beside lane 3's accumulation valid; leaves split at 30 um; slew margin 25%; the valid path off the list; new functional misses on resets (-39.4 ps) and fft_bins_i (-15.2 ps)
estimator-grt-14,estimator,5_1_grt,-23.1,-421.3,3.6,0,not routed,6956.6,54.3,45177,estimator-grt-13 again on the committed flow: slot counter group -16.3 ps on 37 entries (167 in estimator-grt-12); memory read data into the store entries -23.1 ps; the counter's branch still 470 ps at global route
make_signoff_2,all,make signoff,-292.7,not recorded,1.6,0,0,not recorded,not recorded,not recorded,"release build of 30371b7 from an empty folder, 10,803 s; signoff refused --release with --record so no sign-off ran from make; the machine was replaced before the top's sign-off and the build folder was lost"
lane_full_12,lane,signoff,30.1,not recorded,4.7,0,0,3362.7,55.1,not recorded,SIGNOFF PASS eq_lane on make_signoff_2's build (run by hand with --record); the same figures as lane_full_11
lane_release_1,lane,signoff --release,30.1,not recorded,4.7,0,0,3362.7,55.1,not recorded,SIGNOFF PASS (28 passed) on make_signoff_2's build; figures equal to the record
estimator_full_7,estimator,signoff,-292.7,not recorded,1.6,0,0,6927.5,not recorded,34956 after synthesis,SIGNOFF OPEN slack and electrical on make_signoff_2's build: -68.5 ps at TT; 44 slew pins at SS (453.3 ps); one output over its capacitance limit; port skew 25.0 ps; IR 0.45%/0.43%; 45.26 mW
own_checks_6,all,own checks,-281.8,not recorded,-10.5,0,0,not recorded,54.2,not recorded,inside make_signoff_2: targets lane and top pass and estimator fails at 54.2%; scan shift; four-state; gate latency 10 cycles on all subcarriers; flat timing fails inside the estimator (-281.8 ps SS) and on west and east input hold at FF (-10.5 and -9.4 ps)
lane_full_13,lane,signoff,30.1,not recorded,4.7,0,0,3362.7,55.1,26172,SIGNOFF PASS (27 passed) on make_signoff_3's lane; the final stage repeated lane-final-9 exactly
lane_release_2,lane,signoff --release,30.1,not recorded,4.7,0,0,3362.7,55.1,26172,SIGNOFF PASS (28 passed) on make_signoff_3's lane
lane_full_14,lane,signoff,30.1,not recorded,4.7,0,0,3362.7,55.1,26172,SIGNOFF PASS (27 passed); lane_full_13 again when make went on at commit 0834b70
estimator-grt-15,estimator,5_1_grt,-195.7,-2783.2,-1.0,0,not routed,6933.7,54.3,44797,"global route of make_signoff_3 (commit 30371b7, 10 threads, replacement machine): the memory read path through the smoother's carry chain, placed in three clusters; -253.5 ps in make_signoff_2"
estimator-route-5,estimator,5_2_route,not measured,not measured,not measured,0,2,not measured,not measured,not measured,"detailed route of estimator-grt-15 in 73 minutes: 2 violations (M2 spacing and an M4 short at memory pins); the repair stopped on DRT-1231; from commit 0834b70 it went past it but its full re-route ended 64 iterations with 1,663 violations (spacings to VDD and VSS), and round 2 stopped on a report net it could not find"
make_signoff_3,all,make signoff,not measured,not measured,not measured,0,2 (estimator),not measured,not measured,not measured,"release build of 30371b7 from an empty folder on the replacement machine, then continued at 0834b70; lane signs off; stopped in the estimator's route repair; the estimator's final stage, the top and their sign-off did not run"
estimator-route-6,estimator,5_route (trial),not measured,not measured,not measured,0,1440 (first iteration; stopped),not measured,not measured,not measured,"repair round on estimator-route-5's database with the wires of the 604 nets that carry the tree's non-default rules taken off too: no supply spacing left, but 1,440 violations on M2 to M5 after the first iteration"
estimator-route-7,estimator,5_route (trial),not measured,not measured,not measured,0,0,not measured,54,not measured,"repair round on estimator-route-5's database with the tree's non-default rules taken off the nets first: 2 violations to none in four iterations, 24 minutes at 4 threads"
estimator-grt-16,estimator,5_1_grt,-195.7,-2783.2,-1.0,0,not routed,6933.8,54.3,44798,"global route of make_signoff_4 (release 1.0, commit 72edc0e, 10 threads): estimator-grt-15's figures with one cell more, so the estimator did not repeat exactly on the same machine either"
estimator-route-8,estimator,5_2_route,not measured,not measured,not measured,0,0,not measured,not measured,not measured,"detailed route of estimator-grt-16 in 73 minutes: 0 violations after 15 iterations (estimator-route-5 on make_signoff_3 ended with 2), so no repair round ran"
lane_full_15,lane,signoff,30.1,not recorded,4.7,0,0,3362.7,55.1,26172,"SIGNOFF PASS (27 passed) on release 1.0's lane (make_signoff_4, commit 72edc0e); the lane repeated lane-final-9 exactly"
lane_release_3,lane,signoff --release,30.1,not recorded,4.7,0,0,3362.7,55.1,26172,"SIGNOFF PASS (28 passed), release 1.0's lane"
estimator_full_8,estimator,signoff,-254.7,-1189.0,-0.017,0,0,6933.8,54.3,44798,"SIGNOFF FAIL on release 1.0's estimator: open on slack (the memory read path; one memory write input misses hold by 0.017 ps) and electrical (30 slew pins at SS, worst 560.2 ps); routing fails only because the release still carried a pending row for it, while its six items pass; drc, lvs, IR (0.44%), port skew (26.2 ps) and clock slew (33.0 ps) pass"
estimator_release_1,estimator,signoff --release,-254.7,-1189.0,-0.017,0,0,6933.8,54.3,44798,"SIGNOFF FAIL (25 passed; failed: routing, slack, electrical), release 1.0's estimator"
top_full_7,top,signoff,3.4,not recorded,-8.1,0,0,1200.2,61.0,8422,"SIGNOFF FAIL on release 1.0's top: open on slack (hold -8.1 ps at FF, east status inputs), clocks (port skew 53.8 ps, clock slew 62.1 ps at TT), electrical (10 slew pins at SS) and levels (the estimator's release run); macros fails only on a stale pending row (the views compare equal); drc, lvs, routing, IR (1.92%) and goals (586.2 x 243.8 um, 2.404:1) pass"
own_checks_7,all,own checks,-243.8,not measured,-22.6,0,0,not measured,not measured,not measured,"own checks on make_signoff_4: targets pass for the lane (55.1%) and the top and fail for the estimator (54.3%); scan shift, four-state and gate-level latency (10 cycles on all four subcarriers) pass; flat timing fails inside the estimator (-243.8 ps SS), inside the top (-0.9 ps FF hold) and on the input ports' hold at FF (west -10.5, east -22.6 ps), while every bus segment passes"
top_release_1,top,signoff --release,3.4,not recorded,-8.1,0,0,1200.2,61.0,8422,"SIGNOFF FAIL (25 passed; failed: macros on the stale pending row, slack, clocks, electrical, levels), release 1.0's top"
estimator-grt-17,estimator,5_1_grt,-93.4,-6146.3,4.3,0,not routed,6812.9,53.8,43058,"trial on make_signoff_4's placement: the memories' clock lead 140 ps in place of 60, so they hang on their channel's region root (g_store[1] clocked 118 ps earlier at global route); the read path rises by 102 ps and the slot counter's path into the store entries limits TNS (200 endpoints, -56.6 ps)"
top-final-12,top,6_final,2.8,0.0,-12.8,0,0,1195.8,61.0,8391,"trial on make_signoff_4's top placement: clock branches through the channels and balanced on legal locations (commit 4b6c60a's tree); routed clean; east port registers 32.7 ps and west 8.5 ps from the port registers' mean at SS by the flow's extraction (make_signoff_4: +50.0 and -23.7 ps in sign-off); hold misses inside the top on the accumulation station behind a 141 um gate leaf"
top-grt-13,top,5_1_grt,-69.6,-807.2,5.0,0,not routed,1205.7,61.0,8498,"trial: top-final-12's flow with the builder's gate-only leaves split by location (commit 03a66bf); hold +5.0 against +2.6 ps and TNS -807 against -1,501 ps at global route"
lane-final-10,lane,6_final,30.2,0.0,13.6,0,0,3374.1,55.2,26304,"lane of make_signoff_5 (4 threads): global route now repairs slew a second time after timing repair (19 slew misses, 34 buffers), hold 19.6 to 15.7 ps at global route; 132 cells more than lane-final-9"
estimator-grt-18,estimator,5_1_grt,-46.8,-10535.4,1.6,0,not routed,6635.9,53.2,42673,"global route of make_signoff_5 (10 threads): timing-driven global placement and the memories' clock lead at 140 ps; setup repair ended at -82.3 ps where make_signoff_4's ended at -184.2 ps; the memory read path no longer limits, the input ports and the slot counter into the store entries do (implement mode)"
estimator-route-9,estimator,5_2_route,not measured,not measured,not measured,0,6,not measured,not measured,not measured,"detailed route of estimator-grt-18: 2,474 violations after the first iteration, 6 after the 20th (22:53 to 00:32 UTC at 10 threads, beside trials of the top); the repair round stood at 7 from its sixth to its twelfth iteration and was stopped; the final stage takes the 6 (commit 60bf8aa)"
estimator-final-6,estimator,6_final,-38.8,-6422.5,-7.0,0,6,6635.9,53.2,42673,"final stage of make_signoff_5's estimator with 6 router violations at u_average.g_store[3]'s read-data pins; no slew or capacitance miss in the flow's report"
lane_full_16,lane,signoff,39.7,not recorded,4.7,0,0,3374.1,55.2,26304,"SIGNOFF PASS (27 passed) on make_signoff_5's lane: setup +39.7 ps, hold +4.7 ps at FF, port skew 18.2 ps, clock slew 21.7 ps, IR 0.94% VDD and 0.88% VSS, 43.5 mW"
estimator_full_9,estimator,signoff,-37.6,-1528.0,-7.0,0,6,6635.9,53.2,42673,"SIGNOFF FAIL on make_signoff_5's estimator (23 passed; failed: routing and lvs on the 6 router violations and one short, electrical only on a pending row with nothing under it; open: slack): setup -37.6 ps at SS on 130 endpoints (slot counter into the store entries), +86.9 TT, +142.8 FF; hold -7.0 ps at FF on 4, -5.9 SS; no slew pin over; port skew 35.4 ps, clock slew 34.3 ps, IR 0.43%, 45.4 mW, drc pass"
top-grt-14,top,5_1_grt,-75.2,-348.2,3.6,0,not routed,1196.2,61.0,8385,"global route of make_signoff_5's top (8 threads) on lane-final-10's and estimator-final-6's views: clock branches through the channels, gate-only leaves split (five leaves, six copies); stations' mean 580.7 ps at SS at the tree stage (make_signoff_4: 642.3 ps)"
top-final-13,top,6_final,-8.4,-8.4,9.7,0,0,1196.2,61.0,8385,"final stage of make_signoff_5's top: routed clean; 9 slew pins over the flow's 310 ps on lane 3's accumulation nets"
top_full_8,top,signoff,-8.4,-8.4,6.3,0,0,1196.2,61.0,8385,"SIGNOFF FAIL on make_signoff_5's top (24 passed; failed: gatesim at seed 2 on the lane's stream check, clocks only on release 1.0's pending row; open: slack, electrical, levels): setup -8.4 ps at SS on one gate enable from lane 3's accumulation valid; hold +6.3 ps at FF; port skew 40.3 ps (cfg_addr[27] early; top_full_7 53.8 ps), clock slew 58.1 ps at TT, 8 slew pins at SS, IR 1.88% VSS and 1.48% VDD, 223.8 mW; drc, lvs, routing and goals pass"
own_checks_8,all,own checks,-37.6,not measured,-7.0,0,6,not measured,not measured,not measured,"own checks on make_signoff_5: targets pass at every level (lane 55.2%, estimator 53.2%, SLVT 20.0%, 13.7% and 3.2%); scan shift, four-state and gate-level latency (10 cycles on all four subcarriers, 1,405 inputs) pass; flat timing passes every bus segment and port path at SS and FF with and without credit below clk_i and fails only inside the estimator (-37.6 ps setup at SS, -7.0 ps hold at FF)"
lane-final-11,lane,6_final,5.1,0.0,6.1,0,0,3467.2,55.9,27433,"lane of make_signoff_6 (4 threads) on the netlist of the changed checks (19,309 cells after synthesis against 19,221): global route stopped on GRT-0183 inside the second slew repair and ran again with the tree's non-default rules off (24 nets); routed clean"
lane_full_17,lane,signoff,3.0,0.0,9.8,0,0,3467.2,55.9,27433,"SIGNOFF PASS on make_signoff_6's lane (27 passed): setup +3.0 ps at SS, +97.0 ps at TT, hold +9.8 ps at FF; port skew 21.6 ps, clock pin slew 58.8 ps at TT, IR 0.88%, 43.9 mW"
estimator-grt-19,estimator,5_1_grt,-46.0,-3599.4,0.6,0,not routed,6640.0,53.2,42785,"global route of make_signoff_6 (10 threads) on make_signoff_5's placement: the slot counter's registers on an earlier net of their own branch (79 and 64 ps lead at the tree stage); slot counter group -24.1 ps on 62 endpoints (make_signoff_5: -30.8 ps on 80)"
estimator-final-7,estimator,6_final,-30.6,-2584.6,-7.9,0,6,6640.0,53.2,42785,"final stage of make_signoff_6's estimator: 6 router violations after 20 iterations, at the south-west corner of u_average.g_store[3] as in make_signoff_5; slot counter group -7.2 ps on 8 endpoints in the flow's report"
estimator_full_10,estimator,signoff,-17.8,-39.9,-7.9,0,6,6640.0,53.2,42785,"SIGNOFF OPEN on make_signoff_6's estimator (24 passed; open: routing, lvs, slack): setup -17.8 ps at SS on 10 endpoints (accum_valid_i into a receiver gate copy, the slot counter at most -7.2 ps), +82.3 TT, +137.3 FF; hold -6.6 ps SS, -7.9 ps FF on 6; port skew 29.9 ps, clock slew 31.3 ps, IR 0.43%, 45.4 mW; drc, electrical, gatesim pass"
top-final-14,top,6_final,-14.3,-127.5,3.5,0,0,1236.3,61.0,8760,"trial on make_signoff_5's partitions and top netlist (4 threads): lane 3's accumulation valid buffered at its pin, slew repaired to 40% at global route; sign-off --only: setup -14.3 ps at SS on 18 gate enables (two hold buffers on the valid's common path), no data pin over the slew limit, six clock pins over (555.5 ps at split leaves' inputs)"
top-final-15,top,6_final,-37.3,-3909.0,-0.4,0,0,not recorded,61.1,10023,"top-final-14 again from the tree stage with the builder's wide tree nets split upwards (7 nets, 18 copies); sign-off --only: no pin over the slew limit, setup -37.3 ps at SS on 134 west inputs, port skew 66.3 ps, hold -0.4 ps at FF"
top-grt-15,top,5_1_grt,not measured,not measured,-19.9,GRT-0116,not routed,not recorded,not recorded,not recorded,"make_signoff_6's top (8 threads) with the 40% slew margin, the valid's pin buffer and the tree-net split: hold rounds -6.0, -12.6, -19.9 ps on the first station's skid registers; the second slew repair buffered 116 nets and global route stopped on congestion"
top-grt-16,top,5_1_grt,-165.5,-2414.5,-45.3,0,not routed,not recorded,not recorded,8869,"top-grt-15 without the tree-net split: hold +6.3 ps after one round, then the second slew repair at 40% (130 buffers on 66 nets) took setup to -165.5 ps and hold to -45.3 ps; stopped"
top-grt-17,top,5_1_grt,-125.1,-507.7,6.9,0,not routed,1153.3,61.0,8064,"global route of make_signoff_6's top (8 threads) on make_signoff_5's top flow (commit d5e140a), lane-final-11's and estimator-final-7's views and the top netlist of the changed checks; worst groups the implement mode's scan inputs into lane 3 (-125.1 ps) and commit into the estimator (-82.3 ps)"
top-final-16,top,6_final,21.9,0.0,-11.6,0,0,1153.3,61.0,8064,"final stage of make_signoff_6's top: routed clean; hold -11.6 ps in the flow's report"
top_full_9,top,signoff,16.7,0.0,-11.6,0,0,1153.3,61.0,8064,"SIGNOFF FAIL on make_signoff_6's top (25 passed; failed: gatesim only on the pending row of top_full_8, the 16 runs pass; open: slack, electrical, levels): setup +16.7 ps SS, +112.5 TT, +156.9 FF; hold -11.6 ps at FF on 2 (coef_middle[30] to east_coef[30]); 3 clock tree pins over the slew limit (384.9 ps); port skew 33.1 ps, clock pin slew 56.2 ps, IR 1.95%, 224.9 mW; drc, lvs, clocks and goals pass"
own_checks_9,all,own checks,-7.2,not measured,-11.6,0,6,not measured,not measured,not measured,"own checks on make_signoff_6: targets pass at every level (lane 55.9%, estimator 53.2%, SLVT 19.3%, 13.0% and 4.2%); scan shift, four-state and gate-level latency (10 cycles, 1,405 inputs) pass; flat timing fails hold at FF on lane 3's accumulation bus into the top station (-4.3 ps) and the estimator's coefficient bus into its top station (-0.5 ps), inside the top (-11.6 ps) and inside the estimator (-7.2 ps setup, -7.9 ps hold); port paths pass with and without credit below clk_i"
estimator-eco-1,estimator,5_3_eco,-23.2,not measured,not measured,not run,not routed,not recorded,not recorded,not recorded,"trial on make_signoff_6's routed estimator (4 threads): routed_eco of flow/lib/eco.tcl with a setup repair at 10 ps and hold repair at 15 ps, func mode; setup -27.2 to -23.2 ps in the flow's timing (RSZ-0075 on the accumulation valid's drivers), 2,002 hold buffers for 2,017 endpoints; stopped before routing (runs/routed-eco-1.rst)"
estimator-eco-2,estimator,5_3_eco,not measured,not measured,not measured,not run,"700,117 at 30% of the first iteration",not recorded,not recorded,not recorded,"the same at a 4 ps hold margin with global_route -start_incremental and -end_incremental: 11 hold buffers on 22 nets, and the router routed every net again; stopped (runs/routed-eco-1.rst)"
estimator-eco-3,estimator,5_3_eco,-23.2,not measured,not measured,not run,47,not recorded,not recorded,not recorded,"no global router, each changed net with a guide over its pins; 79 threshold swaps (implement mode), 12 hold buffers on 24 nets; DRT-1231 on two scan enable pins took their nets off, and 6 router iterations ended at 47 violations, 16 on one of those nets (runs/routed-eco-1.rst)"
estimator-eco-4,estimator,5_3_eco,not measured,not measured,not measured,not run,crashed,not recorded,not recorded,not recorded,"estimator-eco-3 with detailed_route -no_pin_access: the router aborted in GuideProcessor::coverPins (runs/routed-eco-1.rst)"
estimator-route-8,estimator,5_route,not measured,not measured,not measured,not run,"3,651 at 40% of the first iteration",not recorded,not recorded,not recorded,"route repair on make_signoff_6's 5_2_route.odb taking off every net within 2 um (208) and 5 um (578) of the 6 violations, side by side: both met DRT-1231 on two scan enable pins; the 2 um run was stopped for memory and the 5 um run killed by the kernel for memory in its third start (runs/routed-eco-1.rst)"
estimator-route-9,estimator,5_route,not measured,not measured,not measured,not run,"7,286",not recorded,not recorded,not recorded,"route repair taking off the 334 nets within 3 um, each with guides on M2 to M5 over the window: after two DRT-1231 starts 12,777 violations after the first iteration, 7,286 after the fifth; stopped (runs/routed-eco-1.rst)"
estimator-route-10,estimator,5_route,not measured,not measured,not measured,not run,not routed,not recorded,not recorded,not recorded,"estimator-route-9 with detailed_route -no_pin_access: DRT-1231 in the first start; stopped (runs/routed-eco-1.rst)"
top-eco-1,top,5_3_eco,25.9,not measured,-11.6,not run,"132 after the first iteration",not recorded,not recorded,not recorded,"trial on make_signoff_6's routed top (4 threads): the hold repair of estimator-eco-3 at 4 ps, 8 hold buffers on 16 nets; the router's second iteration had 95 violations at 30% after about 15 minutes; stopped (runs/routed-eco-1.rst)"
estimator-final-8,estimator,6_final,-30.6,-2527.7,-7.9,0,6,6640.0,53.2,42785,"final stage of make_signoff_7's estimator on make_signoff_6's route (10 threads): the routed ECO swaps 26 cells one flavour faster (the receiver's gate copy u_cell_split_8 to SLVT, the slot counter's failing paths); the flow's worst setup is the implement mode's scan enable paths, which sign-off times in shift mode"
estimator_full_11,estimator,signoff,3.3,0.0,-7.9,0,6,6640.0,53.2,42785,"SIGNOFF OPEN on make_signoff_7's estimator (24 passed; open: routing, lvs, slack): setup +3.3 ps at SS (accum_valid_i into the SLVT gate copy), +92.9 TT, +142.0 FF; hold -5.6 ps SS (cfg_wdata_i[6]), +0.4 TT, -7.9 ps FF on 8 endpoints (-19.1 ps in all); port skew 28.9 ps, clock slew 31.3 ps, IR 0.43%, 45.4 mW; drc, electrical, gatesim pass"
top-grt-18,top,5_1_grt,-127.7,-1592.5,6.0,0,not routed,1145.4,61.0,7959,"global route of make_signoff_7's top (8 threads), placed again from global placement on estimator-final-8's views (make_signoff_6's top flow and netlist); worst group the implement mode's scan inputs into lane 3, as in top-grt-17"
top-final-17,top,6_final,18.5,0.0,1.5,0,0,1145.4,61.0,7959,"final stage of make_signoff_7's top: routed clean, hold +1.5 ps in the flow's report"
estimator_full_12,estimator,signoff,3.3,0.0,-7.9,0,6,6640.0,53.2,42785,"SIGNOFF OPEN, estimator_full_11 again (recorded) after the final stage ran again for a comment change in its ECO script and wrote a byte-equal database and a new GDS: the same figures, 24 passed; open: routing, lvs, slack"
own_checks_10,all,own checks,-0.2,not measured,-7.9,0,6,not measured,not measured,not measured,"own checks on make_signoff_7: targets pass at every level (lane 55.9%, estimator 53.2%, SLVT 19.3%, 13.0% and 4.1%); scan shift, four-state and gate-level latency (10 cycles, 1,405 inputs) pass; flat timing fails setup at SS on the west inputs (-0.2 ps over 129 paths, with and without credit below clk_i), hold at FF on lane 3's result bus into the east station (-4.9 ps over 169 paths) and inside the estimator (-7.9 ps); the top's inside and every other bus segment pass"
top_full_10,top,signoff,11.9,0.0,4.9,0,0,1145.4,61.0,7959,"SIGNOFF FAIL on make_signoff_7's top (26 passed; failed: slack only because its pending row had nothing left to hold; open: electrical, levels): setup +11.9 ps SS, +110.7 TT, +158.2 FF; hold +14.8 SS, +11.1 TT, +4.9 ps FF; 3 clock tree pins over the slew limit (382.8 ps at SS); port skew 36.2 ps, clock pin slew 56.6 ps, IR 1.93%, 224.8 mW; drc, lvs, routing, clocks, gatesim and goals pass"
top_full_11,top,signoff,11.9,0.0,4.9,0,0,1145.4,61.0,7959,"SIGNOFF OPEN on make_signoff_7's top with the eq_top:slack row removed (27 passed; open: electrical, levels): the figures of top_full_10"
