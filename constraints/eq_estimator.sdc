# MODE
# The flow and signoff both set SIGNOFF_MODE. Implement is func with the scan enable left free, so that
# the flow also repairs hold on the shift paths.
if {![info exists ::env(SIGNOFF_MODE)]} {
  error "SIGNOFF_MODE must be func, shift or implement"
}
set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift implement}} {
  error "SIGNOFF_MODE is '$mode', not func, shift or implement"
}

# CORE CLOCK
set clk_period 1000
if {$mode eq "shift"} {
  set clk_period 10000
}
create_clock -name core_clk -period $clk_period [get_ports clk_i]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The memories have only a typical view, so they take 10% in place of 5%.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# TEST MODE
# Operation holds the scan enable at 0. Shift leaves it free, so that its paths to every scan
# enable and clock gate test enable are timed against half the shift period (north edge).
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en_i]
}

# DRIVERS AND LOADS
if {![info exists ::env(SDC_TIMING_VIEW)] || !$::env(SDC_TIMING_VIEW)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_i]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5.0 [all_outputs]

# PORT BUDGETS
set edge_input 570
set reset_input 300
set scan_input 700
set inner_output 500
set edge_output 700
set scan_output 700
if {$mode eq "shift"} {
  foreach budget {edge_input reset_input scan_input inner_output edge_output scan_output} {
    set $budget [expr {$clk_period / 2}]
  }
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# SOUTH EDGE
set south_inputs [get_ports {accum_i* accum_valid_i commit_i}]
set_input_delay {*}$core -max $edge_input $south_inputs
set_input_delay {*}$core -min 0 $south_inputs

set_output_delay {*}$core -max $inner_output [get_ports {coef_o* coef_valid_o}]
set_output_delay {*}$core -min 0 [get_ports {coef_o* coef_valid_o}]

# The top uses the ready directly, and the refresh done pulse travels far, so both leave registers at the edge.
set_output_delay {*}$core -max $edge_output [get_ports {accum_ready_o refresh_done_o}]
set_output_delay {*}$core -min 0 [get_ports {accum_ready_o refresh_done_o}]

# WEST EDGE
set config_inputs [get_ports {cfg_valid_i cfg_write_i cfg_addr_i* cfg_wdata_i*}]
set_input_delay {*}$core -max $edge_input $config_inputs
set_input_delay {*}$core -min 0 $config_inputs

set config_outputs [get_ports {cfg_ack_o cfg_rdata_o*}]
set_output_delay {*}$core -max $inner_output $config_outputs
set_output_delay {*}$core -min 0 $config_outputs

set_input_delay {*}$core -max $reset_input [get_ports {rst_ni scan_en_i}]
set_input_delay {*}$core -min 0 [get_ports {rst_ni scan_en_i}]

# The scan enable changes only at shift speed: shift mode times it with half of 10 ns, the budget
# above. Implement mode times it at the core period, only so that the flow builds its tree.
if {$mode eq "implement"} {
  set_input_delay {*}$core -max 0 [get_ports scan_en_i]
}

set_input_delay {*}$core -max $scan_input [get_ports scan_in_i*]
set_input_delay {*}$core -min 0 [get_ports scan_in_i*]
set_output_delay {*}$core -max $scan_output [get_ports scan_out_o*]
set_output_delay {*}$core -min 0 [get_ports scan_out_o*]
