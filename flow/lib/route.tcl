source $::env(FLOW_DIR)/lib/session.tcl
source $::env(FLOW_DIR)/lib/violations.tcl

set ::clock_tree_built 1
set stage $::env(ROUTE_STAGE)

# GLOBAL ROUTE
if {$stage eq "global"} {
  load_stage $build_dir/4_cts.odb
  set_routing_layers -signal $signal_layers -clock $clock_layers
  # The vertical layers carry every bus out of the memory channels, whose mouths overflowed at the
  # placement's 0.25 on all layers. They keep more of their tracks for the global route.
  set route_adjustments {M2 0.20 M3 0.10 M4 0.20 M5 0.05}
  set route_options {}
  if {[file exists $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl]} {
    source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl
  }
  dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  pin_access
  global_route -congestion_iterations 30 -verbose -congestion_report_file $report_dir/5_1_grt_congestion.rpt \
    {*}$route_options

  # REPAIR ON ROUTED PARASITICS
  # Each repair is followed by legalisation and a full global route. The incremental route stopped
  # inside timing repair on the estimator and the top (GRT-0228 and GRT-0229, an edge usage of 65535),
  # and before that it had left the lane's new hold buffers unrouted when it started after the repair.
  # Hold is repaired again while legalisation and rerouting leave it short.
  proc routed_repair {script} {
    uplevel 1 $script
    detailed_placement
    global_route -congestion_iterations 30 {*}$::route_options
  }

  estimate_parasitics -global_routing
  routed_repair {
    repair_design -slew_margin 10 -cap_margin 10
  }

  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -global_routing
    routed_repair {
      if {$round == 1} {
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
      }
      repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
    }
    estimate_parasitics -global_routing
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "figure: hold_wns_round_%d_ps %.1f" $round $hold]
    if {$hold >= 0} {
      break
    }
  }

  # SLEW AFTER TIMING REPAIR
  # The slew repair above left no pin over its limit, but setup repair then took out 18 buffers, and
  # the hold rounds, legalisation and each new global route moved wires: the estimator left this stage
  # with the same 30 pins over 320 ps that sign-off found (561 ps at a scan input, estimator_full_8 on
  # make_signoff_4), and the top with 10. The slew repair runs again once timing repair is done, and
  # one more hold round follows it where hold is short.
  estimate_parasitics -global_routing
  routed_repair {
    repair_design -slew_margin 10 -cap_margin 10
  }
  estimate_parasitics -global_routing
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
    routed_repair {
      repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
    }
    estimate_parasitics -global_routing
  }
  puts [format "figure: hold_wns_after_slew_repair_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  check_placement -verbose

  # ANTENNAS
  # The kit's technology LEF states no antenna rules, so this finds nothing until it does.
  if {[check_antennas -report_file $report_dir/5_1_grt_antennas.txt]} {
    error "antennas: violations after global route, and the kit has no diode cell for repair"
  }

  estimate_parasitics -global_routing
  check_constrained
  set report_stage 5_1_grt
  source $::env(FLOW_DIR)/lib/report.tcl
  save_stage 5_1_grt
}

# DETAILED ROUTE
# The router's result is kept as 5_2_route whatever it left, so the repair below starts from it.
if {$stage eq "detailed"} {
  load_stage $build_dir/5_1_grt.odb
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set drc_report $report_dir/5_route_drc.rpt
  file delete -force $drc_report
  # A level may end the router earlier and leave its last violations to the repair stage.
  set end_iterations [expr {[info exists route_end_iterations] ? $route_end_iterations : 64}]
  detailed_route -output_drc $drc_report -output_maze $report_dir/5_route_maze.log \
    -droute_end_iter $end_iterations -verbose 1
  # The router writes its violations to the report, which must exist even when it is clean.
  puts "figure: router_violations [count_violations $drc_report]"
  save_stage 5_2_route
}
