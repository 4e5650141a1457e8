source $::env(FLOW_DIR)/lib/session.tcl
source $::env(FLOW_DIR)/lib/outline.tcl

# NETLIST AND CONSTRAINTS
read_physical
read_timing
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints
apply_dont_use

# OUTLINE
lassign [outline_areas $core_margin $core_sites $core_rows] die_area core_area
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $platform_dir/openRoad/make_tracks.tcl

# SCAN
scan_replace
scan_hold_local

# MACROS AND PINS
source $::env(FLOW_DIR)/$::env(LEVEL)/floorplan.tcl

# Synthesis buffers are removed here, so that repair sizes the design from placement.
remove_buffers

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2 -halo_width_y 2

# A level may place fixed cells of its own once the taps stand (level_fixed_cells in its floorplan.tcl).
if {[llength [info procs level_fixed_cells]]} {
  level_fixed_cells
}

# POWER GRID
source $pdn_script

# An optional script edits the floorplan here, to show that the checks below catch a fault.
if {[info exists ::env(FLOORPLAN_EXTRA_TCL)] && $::env(FLOORPLAN_EXTRA_TCL) ne ""} {
  source $::env(FLOORPLAN_EXTRA_TCL)
}

# CHECKS
check_macros
check_supplies
check_constrained

# REPORTS
set_parasitic_estimates
report_worst_slack -max > $report_dir/2_floorplan_slack.txt
save_stage 2_floorplan
