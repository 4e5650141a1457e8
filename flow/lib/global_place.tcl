source $::env(FLOW_DIR)/lib/session.tcl

load_stage $build_dir/2_floorplan.odb

# PLACEMENT
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_placement -density $place_density -routability_driven -pad_left 1 -pad_right 1

# SCAN
# Chains are stitched by location, now that the flops have one.
scan_stitch 10.0

# REPORTS
estimate_parasitics -placement
check_constrained
report_worst_slack -max > $report_dir/3_1_place_gp_slack.txt
save_stage 3_1_place_gp
