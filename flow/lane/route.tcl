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
    repair_design_tool {*}$args
  }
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

# The lane's global route stopped on GRT-0183 (heap underflow during 3D maze routing, on net7593) in
# the route after the second slew repair (make_signoff_6). The kit's notes cure that error by taking
# the tree's non-default rules off, which only steer the router. They come off here only when the
# router stops on it, and the route is then run again.
if {[info commands global_route_tool] eq ""} {
  rename global_route global_route_tool
  proc global_route {args} {
    if {![catch {global_route_tool {*}$args} message]} {
      return
    }
    if {$message ne "GRT-0183"} {
      error $message
    }
    set ruled 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ruled
      }
    }
    puts "route: global route stopped on GRT-0183; non-default rules taken off $ruled nets, and it runs again"
    puts "figure: grt_0183_ndr_nets $ruled"
    global_route_tool {*}$args
  }
}
