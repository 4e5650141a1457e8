# REPAIR AT GLOBAL ROUTE
# The top's long nets run on M6 and M7 over the partitions, and extraction reads their slew about 1.5
# times the global route's estimate: lane 3's accumulation outputs into the first station read 219 to
# 252 ps at global route and 324 to 377 ps at sign-off, 8 pins over the 320 ps limit (top_full_8). At
# the stock 10% margin the repair left them alone, so the top repairs slew to a 40% margin (192 ps).
if {[info commands repair_design_tool] eq ""} {
  rename repair_design repair_design_tool
  proc repair_design {args} {
    set index [lsearch -exact $args -slew_margin]
    if {$index >= 0} {
      set args [lreplace $args [expr {$index + 1}] [expr {$index + 1}] 40]
    }
    repair_design_tool {*}$args
  }
}
