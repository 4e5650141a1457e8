# REPAIR AT GLOBAL ROUTE
# A scan link from a coefficient store flop (an SL driver already) to the correlator ran 56 um and
# reached 332 ps of slew at SS after routing, past the 10% margin that global route repaired to
# (lane_full_10). The lane repairs slew to a 25% margin here.
if {[info commands repair_design_tool] eq ""} {
  rename repair_design repair_design_tool
  proc repair_design {args} {
    set index [lsearch -exact $args -slew_margin]
    if {$index >= 0} {
      set args [lreplace $args [expr {$index + 1}] [expr {$index + 1}] 25]
    }
    if {![catch {repair_design_tool {*}$args} message]} {
      return
    }
    if {$message ne "GRT-0183"} {
      error $message
    }
    lane_route_after_grt_0183
    if {![catch {repair_design_tool {*}$args} message]} {
      return
    }
    if {$message ne "GRT-0183"} {
      error $message
    }
    lane_route_after_grt_0183
    puts "route: this slew repair stopped on GRT-0183 twice and is left out; the stage's own checks follow"
    puts "figure: slew_repair_left_out 1"
  }
}

# The lane's slew repair after timing repair stopped on GRT-0183 (heap underflow during 3D maze
# routing, on net7593) in the router's incremental route inside the repair, on the lane rebuilt from
# the netlist that the changed checks gave (make_signoff_6). The kit's notes cure that error by taking
# the tree's non-default rules off, which only steer the router. They come off only when the repair
# stops on it; the route is then run again in full and the repair once more.
proc lane_route_after_grt_0183 {} {
  set ruled 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ruled
    }
  }
  puts "route: repair stopped on GRT-0183; non-default rules taken off $ruled nets, global route runs again"
  puts "figure: grt_0183_ndr_nets $ruled"
  global_route -congestion_iterations 30 {*}$::route_options
  estimate_parasitics -global_routing
}

# The stream stations' input paths lost 19 ps of their hold margin between global and detailed route
# (lane_full_10), so global route repairs hold to 25 ps, 5 ps beyond the tree stage. At 25 ps the
# tree stage reached the default limit of 20% new buffers (RSZ-0060), so this repair may add 40%.
if {[info commands repair_timing_tool] eq ""} {
  rename repair_timing repair_timing_tool
  proc repair_timing {args} {
    set index [lsearch -exact $args -hold_margin]
    if {$index >= 0} {
      set args [lreplace $args [expr {$index + 1}] [expr {$index + 1}] 25]
    }
    repair_timing_tool {*}$args -max_buffer_percent 40
  }
}

