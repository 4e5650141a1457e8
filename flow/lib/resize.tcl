source $::env(FLOW_DIR)/lib/session.tcl

load_stage $build_dir/3_1_place_gp.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# TIES
# One tie cell per load, next to it. Legalisation below moves those that land on a macro pin.
foreach {cell pin} [list $tie_low_cell L $tie_high_cell H] {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  repair_tie_fanout -separation 1.0 [get_name [get_property $lib_cell library]]/$cell/$pin
}

# PORTS AND DESIGN RULES
estimate_parasitics -placement
buffer_ports -inputs -outputs

# A fanout limit lets repair split the scan enable (7,700 loads in the estimator) by clustering. On
# slew alone it took 14 minutes there, and 5 with the limit.
set_max_fanout 32 [current_design]
repair_design -slew_margin 10 -cap_margin 10

# SETUP
# Placement is not legal yet, so repair runs on the global placement and legalisation follows.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# LEGALISATION
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
check_constrained
set report_stage 3_place
source $::env(FLOW_DIR)/lib/report.tcl
save_stage 3_place

# CONGESTION
# A global route of the placed level measures overflow. Its guides are not saved.
set_global_routing_layer_adjustment $signal_layers 0.25
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $report_dir/3_place_congestion.rpt
set log [utl::teeStringEnd]
set overflow [lindex [regexp -all -inline -line {^Total\s.*} $log] end]
set handle [open $report_dir/3_place_figures.txt a]
puts $handle "route_overflow [lindex $overflow end]"
close $handle
puts "figure: route_overflow [lindex $overflow end]"
