set design eq_top
set partitions {eq_lane lane eq_estimator estimator}
set blackbox_modules {eq_lane eq_estimator}
set keep_modules {}
# One reset register for each lane and one for the top, so each can be placed near its loads. The
# estimator registers its reset itself.
set register_copies {*lane_q *core_q}
set clock_gate_min_flops 8

# OUTLINE
# The die is 586.2 x 243.8 um (2.40:1). Partition origins are multiples of 0.144 um, so their M4 and M5 pins fall
# on the top's tracks.
set core_margin 2.16
set core_sites 10776
set core_rows 887
set place_density 0.55
set pdn_script $::env(FLOW_DIR)/top/pdn.tcl

set west_column 10.08
set lane_channel 11.952
set lane_bottom 2.16
set estimator_channel 7.992

# SCAN
# Chains 0 to 19 belong to the partitions. The top stitches 20 and 21 on the core clock and 22 on
# the ring clock.
set scan_chains {clk_i {20 21} ring_clk_i {22}}
set scan_chain_last_avoid {first_q}

# ROUTING AND REPAIR
set signal_layers M2-M7
set clock_layers M4-M7
set setup_margin 0
# Longest signal wire without a buffer (flow/top/route.tcl, and the slew repair ahead of the tree).
set top_max_wire_length 100

