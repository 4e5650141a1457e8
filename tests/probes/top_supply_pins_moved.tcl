# Probe of the top floorplan's partition pin check (flow/top/pdn.tcl): it passes on the top's
# floorplan and must reject it with lane 2 moved up by 2 um, off the M8 straps of its nets.
# Run outside CI, on a built floorplan:
#   FAULT_DB=build/top/2_floorplan.odb openroad -no_init -no_splash -exit tests/probes/top_supply_pins_moved.tcl
set text [exec sed -n {/^# PARTITION PINS UNDER THE STRAPS/,/^check_partition_supply_pins$/p} flow/top/pdn.tcl]
eval [join [lrange [split $text \n] 0 end-1] \n]
read_db $::env(FAULT_DB)
check_partition_supply_pins
set lane [[ord::get_db_block] findInst u_lane_2]
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation $x [expr {$y + 2000}]
if {[catch {check_partition_supply_pins} message]} {
  puts "rejected: $message"
} else {
  error "the partition pin check passed lane 2 off its straps"
}
