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
