set design eq_estimator
set partitions {}
set blackbox_modules {}
# Each entry of the averager keeps its own copy of the shift, and each unit its own reset register
# (equal registers would be merged).
set register_copies {*difference_shift_q *unit_rst_q}
set keep_modules {eq_est_mult_slice*}
set clock_gate_min_flops 8

# OUTLINE
# Core rows are a multiple of 8 plus 4, so the core top lies on the M4 track pitch and macros flush
# with it have their pins on tracks. The die width is a multiple of 0.144 um, so the estimator's
# origin at the top is one too.
set core_margin 1.08
set core_sites 4056
set core_rows 460
# The placer held the memory channels and the band below them at its target density of 0.62 and left
# a fifth of the core empty, south of the band and north-east. The router then began with 20,701
# violations, most of them on M2 and M3 in the channels (estimator-route-2). At 0.45 the cells
# spread into the empty area.
set place_density 0.45
set pdn_script $::env(FLOW_DIR)/lib/pdn_partition.tcl
# The first VSS M8 strap of the top above this partition's origin (Supply plan): the estimator's origin lies 112.752 um above the top's core edge, and the
# top's floorplan checks that its straps cover the pins.
set supply_pin_phase 8.228

# SCAN
set scan_chains {clk_i {0 1 2 3 4 5 6 7}}
set scan_chain_last_avoid {first_q}

# ROUTING AND REPAIR
set signal_layers M2-M5
set clock_layers M4-M5
set setup_margin 0

# DETAILED ROUTE
# The router reached 3 to 12 violations by its 13th iteration and then spent hours on the last few at
# the memories' pins (estimator-route-1, estimator-route-2). It stops after 20, and the repair stage
# (flow/lib/route_eco.tcl) reroutes the nets that are left.
set route_end_iterations 20

# CLOCK WIRE ESTIMATE
# Extraction gave routed clock wires on M4 to M7 about 20 ohm and 0.09 fF a micron (top-final-1),
# where the M5 estimate has 0.17 fF. The estimator's tree is built and balanced, and its early timing
# views written, on the extracted figures.
set clock_wire_rc {-resistance 0.0193 -capacitance 0.09}

# HOLD REPAIR
# The tree leaves the estimator's registers spread over about 100 ps, and hold repair stopped at its
# default of 20% new buffers (RSZ-0060 after 8,159 buffers, estimator-cts-3). Every repair of this
# level may add up to 40%.
if {[info commands repair_timing] ne "" && [info commands repair_timing_tool] eq ""} {
  rename repair_timing repair_timing_tool
  proc repair_timing {args} {
    repair_timing_tool {*}$args -max_buffer_percent 40
  }
}

# TIMING-DRIVEN PLACEMENT
# The worst path of release 1.0 runs from a memory's read data through the smoother's 18-bit sum, a
# chain of 19 cells whose cells the placer left in clusters 50 to 100 um apart (x = 34, 84, 37 and
# 140 um), so that three of its nets carry 25 to 32 fF and 130 to 160 ps each at SS (estimator_full_8).
# Timing repair then buffers such nets but does not move the cells. Global placement weights the
# critical nets here, so that the chain is placed together.
if {[info commands global_placement] ne "" && [info commands global_placement_tool] eq ""} {
  rename global_placement global_placement_tool
  proc global_placement {args} {
    global_placement_tool {*}$args -timing_driven
  }
}
