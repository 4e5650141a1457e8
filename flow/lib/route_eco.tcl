source $::env(FLOW_DIR)/lib/session.tcl
source $::env(FLOW_DIR)/lib/violations.tcl

set ::clock_tree_built 1

# REPAIR OF THE LAST VIOLATIONS
# The estimator's route left 4 of 20,451 violations after 64 iterations, all where wires meet memory
# pins and obstructions (estimator-route-1). Each round takes the nets that the report names, and the
# nets on the named instances' pins within a micron of a violation, off the routed database and routes
# them again along their kept guides. The stage fails while any violation is left.
#
# A level may let the final stage go on with a few of the router's violations (ROUTE_VIOLATIONS_ALLOWED,
# from the Makefile, 0 by default). They are then not repaired here, since a repair round on the
# estimator began again from 1,328 violations and stopped on DRT-1231 after 16 minutes
# (estimator-route-3); they stand in the stage's figures and report, and sign-off's drc judges the GDS.
load_stage $build_dir/5_2_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set drc_report $report_dir/5_route_drc.rpt
set violations [count_violations $drc_report]
set allowed [expr {[info exists ::env(ROUTE_VIOLATIONS_ALLOWED)] ? $::env(ROUTE_VIOLATIONS_ALLOWED) : 0}]
if {$violations && $violations <= $allowed} {
  puts "route: $violations router violations left unrepaired, $allowed allowed for this level, listed in $drc_report"
  puts "figure: router_violations_allowed $violations"
  set rounds 0
} else {
  set rounds 3
}
for {set round 1} {$violations > $allowed && $round <= $rounds} {incr round} {
  set nets [violation_nets [violation_list $drc_report]]
  puts "route: repair round $round takes [llength $nets] nets off for $violations violations:\
    [lmap net $nets {$net getName}]"
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set drc_report $report_dir/5_route_eco_$round.rpt
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set violations [count_violations $drc_report]
  puts "figure: router_violations_round_$round $violations"
}
puts "figure: router_violations $violations"
if {$violations > $allowed} {
  save_stage 5_route_unclean
  error "route: $violations violations after detailed routing and its repair, listed in $drc_report"
}
if {[check_antennas -report_file $report_dir/5_route_antennas.txt]} {
  error "antennas: violations after detailed routing"
}
report_design_area
save_stage 5_route
