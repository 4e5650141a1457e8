# ROUTED ECO OF THE TOP
# The last setup misses on the routed top are mended on extracted parasitics by threshold swaps
# (flow/lib/eco_round.tcl), which keep every footprint and wire. Each round times the routed database
# as sign-off does, one corner a session in functional mode (flow/top/eco_corner.tcl): at SS it lists
# each endpoint under 3 ps of setup with its data path's cells that have a faster flavour, and at FF it
# keeps for each endpoint the slowest of those whose swap leaves the endpoint's hold at 3 ps or more. A
# port path's hold buffers are often its slowest cells, and a faster flavour takes delay off its hold
# at FF too. The scan enable's paths are left alone: functional mode holds it at 0.
source $::env(FLOW_DIR)/lib/eco_round.tcl

eco_routed_parasitics $build_dir/5_route.odb

proc eco_corner {task corner in out} {
  global build_dir
  set ::env(ECO_TASK) $task
  set ::env(ECO_CORNER) $corner
  set ::env(ECO_ODB) $build_dir/5_3_eco_round.odb
  set ::env(ECO_SPEF) $build_dir/5_3_eco_before.spef
  set ::env(ECO_MARGIN_PS) 3.0
  set ::env(ECO_LEAVE_FROM) scan_en_i
  set ::env(ECO_IN) $in
  set ::env(ECO_OUT) $out
  exec openroad -no_init -no_splash -threads [thread_count] -exit $::env(FLOW_DIR)/$::env(LEVEL)/eco_corner.tcl \
    >@ stdout 2>@ stderr
  set handle [open $out]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return [lsearch -all -inline -not $lines ""]
}

set block [ord::get_db_block]
set total 0
for {set round 1} {$round <= 8} {incr round} {
  write_db $build_dir/5_3_eco_round.odb
  set misses [eco_corner setup slow "" $build_dir/5_3_eco_setup_$round.txt]
  if {![llength $misses]} {
    break
  }
  set swaps [eco_corner hold fast $build_dir/5_3_eco_setup_$round.txt $build_dir/5_3_eco_swaps_$round.txt]
  puts "eco: round $round, [llength $misses] endpoints under 3 ps of setup at SS, [llength $swaps] cells one flavour faster"
  foreach swap $swaps {
    lassign $swap name master
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
  incr total [llength $swaps]
  if {![llength $swaps]} {
    break
  }
}
write_db $build_dir/5_3_eco_round.odb
foreach miss [eco_corner setup slow "" $build_dir/5_3_eco_setup_left.txt] {
  puts [format "eco: setup left %.1f ps at %s" [lindex $miss 1] [lindex $miss 0]]
}
file delete $build_dir/5_3_eco_round.odb
puts "figure: eco_setup_swaps $total"
