set design eq_lane
set partitions {}
set blackbox_modules {}
set register_copies {}
set keep_modules {eq_lane_multiplier*}
set clock_gate_min_flops 8

# OUTLINE
# Core rows are a multiple of 8 plus 4, so the core top lies on the M4 track pitch and macros flush
# with it have their pins on tracks.
set core_margin 1.08
set core_sites 2416
set core_rows 380
set place_density 0.62

# SCAN
set scan_chains {clk_i {0 1 2}}
set scan_chain_last_avoid {first_q}
set pdn_script $::env(FLOW_DIR)/lib/pdn_partition.tcl
# The first VSS M8 strap of the top above this partition's origin (Supply plan): the lanes stand on the top's core edge, and the
# top's floorplan checks that its straps cover the pins.
set supply_pin_phase 0.98

# ROUTING AND REPAIR
set signal_layers M2-M5
set clock_layers M4-M5
set setup_margin 0
