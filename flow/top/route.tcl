# REPAIR AT GLOBAL ROUTE
# No net at the top runs more than 100 um without a buffer, the clock tree's repeater distance. A
# partition's output pin drives its top net through the view's output table, and that table's driver
# reached 384 ps of slew at SS over a 200 um net to the accumulation station that global route read at
# 273 ps; the scan enable's buffer tree likewise left a 167 um branch. The limit buffers every such net,
# wherever it starts.
if {[info commands repair_design_tool] eq ""} {
  rename repair_design repair_design_tool
  proc repair_design {args} {
    repair_design_tool {*}$args -max_wire_length $::top_max_wire_length
  }
}
