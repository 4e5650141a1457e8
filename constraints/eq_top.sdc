# MODE
# The flow and signoff both set SIGNOFF_MODE. Implement is func with the scan enable and test mode left
# free, so that the flow also repairs hold on the shift paths.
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

# RING CLOCK
set ring_period 8000
if {$mode eq "shift"} {
  set ring_period 10000
}
create_clock -name ring_clk -period $ring_period [get_ports ring_clk_i]

# BOTH CLOCKS
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# TEST MODE
if {$mode eq "func"} {
  # Operation holds both test pins at 0.
  set_case_analysis 0 [get_ports {scan_en_i test_mode_i}]
} elseif {$mode eq "shift"} {
  # Shift holds test mode at 1, which bypasses the reset synchronisers. The scan enable stays free, so
  # its paths to every scan enable and clock gate test enable are timed (north, test).
  set_case_analysis 1 [get_ports test_mode_i]
}

# DRIVERS AND LOADS
# A timing view of the block leaves the clocks undriven, so that no arc carries the driver's delay.
if {![info exists ::env(SDC_TIMING_VIEW)] || !$::env(SDC_TIMING_VIEW)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_i ring_clk_i}]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_ni ring_rst_ni}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {
  frame_sync_i fft_bins_i* fft_valid_i cr_status_i* ring_data_i* ring_valid_i scan_en_i test_mode_i scan_in_i*
}]
set_load 5.0 [all_outputs]

# DESIGN RULES
# The partitions' timing views carry no slew limit on their pins, so the kit's 320 ps is set here.
# Without it repair leaves the long wires into the partitions unbuffered.
set_max_transition 320 [current_design]

# PORT BUDGETS
set west_budget 650
set east_budget 450
set core_half [expr {$clk_period / 2}]
set ring_half [expr {$ring_period / 2}]
if {$mode eq "shift"} {
  set west_budget $core_half
  set east_budget $core_half
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Implement mode moves every core-clock budget by the reference register's distance from the mean, at
# SS for setup and at FF for hold, since with both corners in one session at_mean_arrival names the
# register nearest the mean at both, and sign-off counts from the mean of one corner at a time.
# The shifts are found inside a proc, since the SDC is read at global scope and the flow's own scripts
# keep variables there.
proc reference_shifts {core} {
  if {[llength $core] <= 2} {
    return {0.0 0.0}
  }
  set reference [lindex $core end]
  set means [lindex [::clock_arrival::measure core_clk] 2]
  set arrivals [dict get [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1] core_clk]
  set shifts {}
  foreach corner {slow fast} {
    if {![dict exists $means $corner] || ![dict exists $arrivals $corner]} {
      error "no clock arrival of core_clk at corner $corner"
    }
    lappend shifts [sta::time_sta_ui [expr {[dict get $arrivals $corner] - [dict get $means $corner]}]]
  }
  puts [format "core_clk reference %s: %.1f ps from the mean at SS, %.1f ps at FF" \
    [sta::get_full_name $reference] {*}$shifts]
  return $shifts
}
lassign {0.0 0.0} setup_shift hold_shift
if {$mode eq "implement"} {
  lassign [reference_shifts $core] setup_shift hold_shift
}
# Implement mode keeps 45 ps of setup on every core-clock port path in reserve, so that hold repair
# does not spend it: between global route and extraction the port registers' clock moves against the
# reference register by up to 31 ps.
set setup_reserve [expr {$mode eq "implement" ? 45.0 : 0.0}]
proc core_input {side budget ports} {
  set shift [expr {$side eq "max" ? $::setup_shift - $::setup_reserve : $::hold_shift}]
  set_input_delay {*}$::core -$side [expr {$budget - $shift}] $ports
}
proc core_output {side budget ports} {
  set shift [expr {$side eq "max" ? $::setup_shift + $::setup_reserve : $::hold_shift}]
  set_output_delay {*}$::core -$side [expr {$budget + $shift}] $ports
}

# WEST, FFT
core_input max $west_budget [get_ports {fft_bins_i* fft_valid_i}]
core_input min 0 [get_ports {fft_bins_i* fft_valid_i}]
core_output max $west_budget [get_ports fft_align_o*]
core_output min 0 [get_ports fft_align_o*]

# EAST, CARRIER RECOVERY
core_input max $east_budget [get_ports cr_status_i*]
core_input min 0 [get_ports cr_status_i*]
core_output max $east_budget [get_ports {cr_data_o* cr_valid_o}]
core_output min 0 [get_ports {cr_data_o* cr_valid_o}]

# NORTH, FRAME SYNC
core_input max $core_half [get_ports frame_sync_i]
core_input min 0 [get_ports frame_sync_i]

# NORTH, REGISTER RING
set ring_inputs [get_ports {ring_data_i* ring_valid_i}]
set ring_outputs [get_ports {ring_data_o* ring_valid_o}]
set_input_delay {*}$ring -max $ring_half $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $ring_half $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# NORTH, TEST
# The last chain belongs to the ring node and the others to the core.
set ring_chain [expr {[llength [get_ports scan_in_i*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_scan_in "scan_in_i\[$chain\]"
  lappend core_scan_out "scan_out_o\[$chain\]"
}

set_input_delay {*}$core -max $core_half [get_ports {scan_en_i test_mode_i}]
set_input_delay {*}$core -min 0 [get_ports {scan_en_i test_mode_i}]
# The scan enable also reaches the ring node's scan flops, so shift times it against each clock with
# half of that clock's period.
if {$mode eq "shift"} {
  set_input_delay {*}$ring -max $ring_half -add_delay [get_ports scan_en_i]
  set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en_i]
  # Each clock's copy of the scan enable is timed only into that clock's registers. The other pairing
  # is no crossing, since the enable is one tester signal timed against both shift clocks.
  set_false_path -from [get_clocks core_clk] -through [get_ports scan_en_i] -to [get_clocks ring_clk]
  set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en_i] -to [get_clocks core_clk]
}
# Implement mode leaves both test pins free only so that placement and repair build their trees and
# see the shift paths for hold. Func holds them at 0, and they change only at shift speed.
if {$mode eq "implement"} {
  set_input_delay {*}$core -max 0 [get_ports {scan_en_i test_mode_i}]
  # Setup is checked one 10 ns shift period after launch, and hold stays at the launch edge.
  set_multicycle_path -setup 10 -from [get_ports {scan_en_i test_mode_i}]
  # The hold check moves back by the same nine cycles, to the edge that launches the change.
  set_multicycle_path -hold 9 -from [get_ports {scan_en_i test_mode_i}]
}
core_input max $core_half [get_ports $core_scan_in]
core_input min 0 [get_ports $core_scan_in]
core_output max $core_half [get_ports $core_scan_out]
core_output min 0 [get_ports $core_scan_out]

set_input_delay {*}$ring -max $ring_half [get_ports "scan_in_i\[$ring_chain\]"]
set_input_delay {*}$ring -min 0 [get_ports "scan_in_i\[$ring_chain\]"]
set_output_delay {*}$ring -max $ring_half [get_ports "scan_out_o\[$ring_chain\]"]
set_output_delay {*}$ring -min 0 [get_ports "scan_out_o\[$ring_chain\]"]

# ASYNCHRONOUS RESETS
# Each reset is launched from its own clock only so that the bound below has a start.
set_input_delay 0 -clock core_clk [get_ports rst_ni]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_ni]
# Both resets enter through two-flop synchronisers. The bound keeps the wire to the first stage short.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_ni ring_rst_ni}]
# Hold has no meaning for an asynchronous input. The crossings check holds each reset to its synchroniser.
set_false_path -hold -from [get_ports {rst_ni ring_rst_ni}]

# RING AND CORE CROSSING
# The clocks are asynchronous. Request and acknowledge cross through two-flop synchronisers, and the held
# fields are sampled only after them. One core period bounds every path of the crossing.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The same bound holds for the acknowledge and the read data on their way back.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold between edges of unrelated clocks is void.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Likewise from the core clock to the ring clock.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# PARTITION BOUNDARIES
# A partition's timing view gives each output one clock-to-output table, and each input one setup and
# one hold value, all from its slowest internal path. A session with the views therefore reads every
# path out of or into a partition with more slack than flat timing does: 14 to 17 ps of hold on the
# accumulation bus from lane 3 and on the configuration bus into the estimator, and 22 ps of setup from
# scan_in_i[10] into lane 3 (top_full_14 against own_checks_12). The flow repairs those paths against
# what flat timing reads: a partition's clock-to-output arcs take an early derate of 0.86 in place of
# 0.95, about 20 ps off the lanes' 220 ps arcs, and the paths that a partition captures take 20 ps more
# hold and 25 ps more setup uncertainty at its clock pin. Implement mode has these margins, and so do
# the routed ECO's functional sessions (SDC_BOUNDARY_MARGINS); sign-off's modes do not.
if {$mode eq "implement" || ([info exists ::env(SDC_BOUNDARY_MARGINS)] && $::env(SDC_BOUNDARY_MARGINS))} {
  set_timing_derate -early -cell_delay 0.86 [get_cells {u_lane_* u_estimator}]
  set partition_clocks [get_pins {u_lane_*/clk_i u_estimator/clk_i}]
  set_clock_uncertainty -setup 55 $partition_clocks
  set_clock_uncertainty -hold 30 $partition_clocks
}
