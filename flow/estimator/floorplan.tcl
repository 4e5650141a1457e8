# MACROS
# The six memories stand in pairs flush with the north core edge, each pair facing a shared channel
# that holds its read and write logic: two pairs for the averages and one for the inverse store.
# The multiplier bank and coefficient writer fill the open area to the east, next to the south-east
# corner where the buses from lane 3 arrive. The memories block both horizontal layers, so all
# traffic between the channels and the east runs in the 40 um band below them.
lassign [ord::get_core_area] core_left core_bottom core_right core_top

set averages {}
foreach inst [instances_of fakeram_256x128] {
  if {[string match *u_inverse* [$inst getName]]} {
    set inverse_low $inst
  } else {
    lappend averages $inst
  }
}
set inverse_high [lindex [instances_of fakeram_256x64] 0]

set pair_channel 24.0

# The first memory stands on the west core edge. Cells west of it would reach the rest only across it.
set x $core_left
foreach {first second} [concat $averages [list $inverse_low $inverse_high]] {
  place_flush_north $first $x MY
  set x [expr {$x + [macro_width $first] + $pair_channel}]
  place_flush_north $second $x R0
  set x [expr {$x + [macro_width $second]}]
}

# SOUTH PINS
# The accumulation and coefficient buses, refresh done and commit leave from the south-east, where
# the top's stations between lane 3 and the estimator sit.
set south_pins [concat [bus_bits accum_i 144] accum_valid_i accum_ready_o \
  [bus_bits coef_o 76] coef_valid_o refresh_done_o commit_i]
set positions [slot_positions [llength $south_pins] [expr {$core_right - 120}] [expr {$core_right - 2}] M5 x]
foreach name $south_pins x $positions {
  place_top_pin $name south $x M5
}

# WEST PINS
# The register bus comes from the ring node in the top's north-west region. Like every horizontal
# route, it reaches the logic below the memories.
set macro_bottom [expr {$core_top - [macro_height [lindex $averages 0]]}]
set west_pins [concat clk_i rst_ni scan_en_i cfg_valid_i cfg_write_i [bus_bits cfg_addr_i 8] \
  [bus_bits cfg_wdata_i 16] cfg_ack_o [bus_bits cfg_rdata_o 16] [bus_bits scan_in_i 8] [bus_bits scan_out_o 8]]
set positions [slot_positions [llength $west_pins] [expr {$core_bottom + 2}] [expr {$macro_bottom - 2}] M4 y]
foreach name $west_pins y $positions {
  place_side_pin $name west $y M4
}

# RECEIVER REGION
# The accumulation ports leave the estimator 400 ps inside (the bus plan, Partition budgets), and the
# receiver's beat registers capture them behind four clock gates whose enables come from
# accum_valid_i. Each beat register feeds one bit of the sample register, which stands at the averager
# that reads it, so the placer drew the beat registers and the gates' copies halfway there, up to
# 200 um from the ports and into the memory channels, and the enables missed setup by 124.6 ps at
# global route (estimator-tree-1). The receiver keeps its cells in the band above the south pins; the
# sample register, which has a whole cycle to the averager, stays free.
set receiver_box {94.0 4.0 184.0 30.0}
proc receiver_region {box} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block receiver]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $unit)}}]
  set group [odb::dbGroup_create $region receiver]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match u_receiver.* [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "receiver region: no instance of u_receiver found"
  }
  puts "receiver region: $members cells in $box um"
}
receiver_region $receiver_box
