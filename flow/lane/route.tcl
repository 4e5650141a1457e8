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
