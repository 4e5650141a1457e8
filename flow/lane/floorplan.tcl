# MACROS
# Both pilot buffer memories face a shared channel, where the capture and readout logic sits. The
# three coefficient memories follow to the east, two facing each other across a channel and the last
# facing the coefficient station at the east edge. Every macro is flush with the north core edge and
# the first also with the west edge, so no short rows remain beside them. A row of cells west of the
# first memory would only reach the rest of the lane across it, where no horizontal layer is free.
set core [ord::get_core_area]
lassign $core core_left core_bottom core_right core_top

set pilot_memories [instances_of fakeram7_64x256]
set coefficient_memories [instances_of fakeregfile_128x64]

set pilot_channel 18.0
set coefficient_channel 10.0

set x $core_left
place_flush_north [lindex $pilot_memories 0] $x MY
set x [expr {$x + [macro_width [lindex $pilot_memories 0]] + $pilot_channel}]
place_flush_north [lindex $pilot_memories 1] $x R0
set x [expr {$x + [macro_width [lindex $pilot_memories 1]]}]
place_flush_north [lindex $coefficient_memories 0] $x MY
set x [expr {$x + [macro_width [lindex $coefficient_memories 0]] + $coefficient_channel}]
place_flush_north [lindex $coefficient_memories 1] $x R0
set x [expr {$x + [macro_width [lindex $coefficient_memories 1]]}]
place_flush_north [lindex $coefficient_memories 2] $x MY

# EDGE PINS
# The macros block both horizontal layers (M2 and M4) above y = 56.9 um, so every bus crosses the lane
# below them and its pins stand there too, on every other M4 track. Bottom to top: result, stream,
# status, coefficient and accumulation buses, the last next to the pilot buffer channel. A bit that
# continues in the neighbouring lane has its west and east pins at the same y.
set slots {}

for {set bit 0} {$bit < 160} {incr bit} {
  set west [expr {$bit >= 40 ? "result_west_i\[[expr {$bit - 40}]\]" : ""}]
  lappend slots [list $west "result_east_o\[$bit\]"]
}
lappend slots [list "" "result_east_o\[160\]"]

for {set bit 0} {$bit < 148} {incr bit} {
  set east [expr {$bit < 112 ? "stream_east_o\[$bit\]" : ""}]
  lappend slots [list "stream_west_i\[$bit\]" $east]
}

for {set bit 0} {$bit < 8} {incr bit} {
  lappend slots [list "status_west_o\[$bit\]" "status_east_i\[$bit\]"]
}

for {set bit 0} {$bit < 76} {incr bit} {
  lappend slots [list "coef_west_o\[$bit\]" "coef_east_i\[$bit\]"]
}
lappend slots {coef_west_valid_o coef_east_valid_i}

for {set bit 0} {$bit < 144} {incr bit} {
  lappend slots [list "accum_west_i\[$bit\]" "accum_east_o\[$bit\]"]
}
lappend slots {accum_west_valid_i accum_east_valid_o}
lappend slots {accum_west_ready_o accum_east_ready_i}

set macro_bottom [expr {$core_top - [macro_height [lindex $pilot_memories 0]]}]
place_paired_pins $slots [expr {$core_bottom + 0.2}] [expr {$macro_bottom - 1.0}] M4

# NORTH PINS
# Clock, reset and scan enter from the north over the pilot buffer channel, the only gap in the
# macro row wide enough for them.
set channel_left [expr {$core_left + [macro_width [lindex $pilot_memories 0]]}]
set north_pins [concat clk_i rst_ni scan_en_i [bus_bits scan_in_i 3] [bus_bits scan_out_o 3]]
set positions [slot_positions [llength $north_pins] [expr {$channel_left + 4}] [expr {$channel_left + 14}] M5 x]
foreach name $north_pins x $positions {
  place_top_pin $name north $x M5
}
