# PARTITIONS
# The four lanes sit in a row along the south edge, subcarrier 0 at the west, with equal channels,
# so each lane's east pins meet the next lane's west pins on straight M4 wires. The estimator's
# south-east corner lies over lane 3's east edge, where the accumulation and coefficient buses end.
set lanes [instances_of eq_lane]
set estimator [lindex [instances_of eq_estimator] 0]
set lane_width [macro_width [lindex $lanes 0]]
set lane_height [macro_height [lindex $lanes 0]]

set x $west_column
foreach lane $lanes {
  place_macro -macro_name [$lane getName] -location [list $x $lane_bottom] -orientation R0 -exact
  set x [expr {$x + $lane_width + $lane_channel}]
}
set east_edge [expr {$x - $lane_channel}]
set estimator_x [expr {$east_edge - [macro_width $estimator]}]
set estimator_y [expr {$lane_bottom + $lane_height + $estimator_channel}]
place_macro -macro_name [$estimator getName] -location [list $estimator_x $estimator_y] -orientation R0 -exact

# Channels between lanes are kept for the crossing wires. Repair buffers may still go there.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
foreach left [lrange $lanes 0 end-1] {
  set box [$left getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] \
    [expr {[$box xMax] + int($lane_channel * $unit)}] [$box yMax]]
  $blockage setSoft
}

# WEST AND EAST PINS
# The FFT port faces the west station beside lane 0, and carrier recovery the east station beside lane 3.
lassign [ord::get_core_area] core_left core_bottom core_right core_top
set port_top [expr {$lane_bottom + $lane_height}]

set west_pins [concat [bus_bits fft_bins_i 128] fft_valid_i [bus_bits fft_align_o 16]]
set positions [slot_positions [llength $west_pins] [expr {$core_bottom + 1}] $port_top M4 y]
foreach name $west_pins y $positions {
  place_side_pin $name west $y M4
}

set east_pins [concat [bus_bits cr_data_o 160] cr_valid_o [bus_bits cr_status_i 8]]
set positions [slot_positions [llength $east_pins] [expr {$core_bottom + 1}] $port_top M4 y]
foreach name $east_pins y $positions {
  place_side_pin $name east $y M4
}

# NORTH PINS
# The ring, frame sync, resets and test pins enter over the top's own region in the north-west.
# The clock enters between that region and the estimator. Slots near the estimator count from its west
# edge, since no north pin may lie over it.
proc west_of_estimator {distance} {
  return [expr {round(($::estimator_x - $distance) * 1000) / 1000.0}]
}
place_top_pin clk_i north [lindex [slot_positions 1 [west_of_estimator 7.328] [west_of_estimator 6.328] M5 x] 0] M5

# Each partition's chains enter and leave the north edge near its own scan pins. Lane 3's pins lie
# under the estimator, so its chains take the slots next to the clock, the nearest that has rows below.
set north_pins [concat rst_ni frame_sync_i ring_clk_i ring_rst_ni [bus_bits ring_data_i 16] ring_valid_i \
  [bus_bits ring_data_o 16] ring_valid_o scan_en_i test_mode_i [bus_bits scan_in_i 3 20] [bus_bits scan_out_o 3 20]]
set north_groups [list \
  {20 36} [concat [bus_bits scan_in_i 3 0] [bus_bits scan_out_o 3 0]] \
  {40 175} $north_pins \
  {180 200} [concat [bus_bits scan_in_i 3 3] [bus_bits scan_out_o 3 3]] \
  [list 215 [west_of_estimator 69.328]] [concat [bus_bits scan_in_i 8 12] [bus_bits scan_out_o 8 12]] \
  [list [west_of_estimator 64.328] [west_of_estimator 39.328]] [concat [bus_bits scan_in_i 3 6] [bus_bits scan_out_o 3 6]] \
  [list [west_of_estimator 34.328] [west_of_estimator 11.328]] [concat [bus_bits scan_in_i 3 9] [bus_bits scan_out_o 3 9]]]
foreach {range names} $north_groups {
  lassign $range low high
  foreach name $names x [slot_positions [llength $names] $low $high M5 x] {
    place_top_pin $name north $x M5
  }
}

# CHANNEL REPEATERS
# Lane 3's north pins lie under the estimator, 8 um below its south edge. The net from the north edge
# to u_lane_3/scan_in_i[0] crossed the estimator on M6 and M7, 244 um with no row for a repeater, and
# had 458 ps of slew at SS against 320 ps (top_full_3). Each scan input of a lane under the estimator
# gets two fixed BUFx4 repeaters in the channel: one above its pin and one at the channel's west end
# beside the estimator, so that its net runs down the estimator's west side and along the channel.
# They are fixed in place; repair may resize them. As dont_touch cells they stopped buffer_ports, which
# buffers the scan input port that drives the west one.
proc free_site {x y width} {
  # The first place at or east of x in the row at y that no placed cell covers.
  set block [ord::get_db_block]
  set step [[[lindex [$block getRows] 0] getSite] getWidth]
  while 1 {
    set clear 1
    foreach inst [$block getInsts] {
      if {![$inst isPlaced]} continue
      set box [$inst getBBox]
      if {[$box yMin] <= $y && [$box yMax] > $y && [$box xMin] < $x + $width && [$box xMax] > $x} {
        set clear 0
        set x [expr {[$box xMax]}]
        break
      }
    }
    if {$clear} {
      return $x
    }
  }
}

proc fixed_repeater {net_name load_pin name x_um y_um} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set core_left [lindex [ord::get_core_area] 0]
  set core_bottom [lindex [ord::get_core_area] 1]
  set row_height [expr {[$site getHeight] / double($unit)}]
  set site_width [expr {[$site getWidth] / double($unit)}]
  set y [expr {round((round(($y_um - $core_bottom) / $row_height) * $row_height + $core_bottom) * $unit)}]
  set x [expr {round((round(($x_um - $core_left) / $site_width) * $site_width + $core_left) * $unit)}]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set x [free_site $x $y [$master getWidth]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net_name] -load_pins [get_pins $load_pin] \
    -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] -buffer_name $name -net_name ${name}_net
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $load_pin]] -filter "direction == output"]]]
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      $inst setOrient [$row getOrient]
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

proc level_fixed_cells {} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set estimator [[lindex [instances_of eq_estimator] 0] getBBox]
  set count 0
  foreach lane [instances_of eq_lane] {
    set box [$lane getBBox]
    if {[$box xMax] <= [$estimator xMin] || [$box xMin] >= [$estimator xMax]} continue
    set channel_y [expr {([$box yMax] + [$estimator yMin]) / 2.0 / $unit}]
    set west_x [expr {[$estimator xMin] / double($unit) - 4.0}]
    # One BUFx4 drove the 138 um from the channel's west end to lane 3's pins in 150 ps at SS
    # (top-grt-1), so repeaters stand at most 46 um apart along the channel.
    set spacing 46.0
    foreach iterm [$lane getITerms] {
      if {![string match scan_in_i* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {$pin_x < [$estimator xMin] || $pin_x > [$estimator xMax]} continue
      set pin [$lane getName]/[[$iterm getMTerm] getName]
      set tag [string map {[ _ ] {} . _} [$lane getName]_[[$iterm getMTerm] getName]]
      set pin_x [expr {$pin_x / double($unit)}]
      # A pin within one repeater spacing of the estimator's west edge (lane 2's, since the estimator
      # widened) is left to repair. Six rows of repeaters did not fit the channel: those 0.8 and 1.9 um
      # above the lanes and 6.2 um above them had no supply connection (PSM-0069).
      if {$pin_x - $west_x < $spacing} continue
      # Each input's repeaters take a row of their own, since repair resizes them and fixed cells
      # that grow into each other can't be legalised (DPL-0033 in top-grt-2).
      set row_y [expr {$channel_y + ($count - 1) * 1.08}]
      set near [fixed_repeater [[$iterm getNet] getName] $pin channel_rep_${tag}_pin $pin_x $row_y]
      set steps [expr {int(ceil(($pin_x - $west_x) / $spacing))}]
      for {set step 1} {$step <= $steps} {incr step} {
        set name [expr {$step == $steps ? "channel_rep_${tag}_west" : "channel_rep_${tag}_$step"}]
        set x [expr {$pin_x - ($pin_x - $west_x) * $step / $steps}]
        set near [fixed_repeater [[[$near findITerm A] getNet] getName] [$near getName]/A $name $x $row_y]
      }
      incr count
    }
  }
  puts "floorplan: $count scan inputs under the estimator get channel repeaters"

  # STATION START POSITIONS
  # The placer starts every free cell at the core's centre, above the lanes. With the top's cells
  # covering 2% of the core, the lanes' density held the stations there, in the north-west region,
  # far from the pins they serve (top-cts-4). Each station starts at its own column instead.
  set lane_box [[lindex [instances_of eq_lane] 0] getBBox]
  set core_box [[ord::get_db_block] getCoreArea]
  set channel_y [expr {([$lane_box yMax] + [$estimator yMin]) / 2.0 / $unit}]
  station_start west {u_west_station.* fft_align_o*} \
    [expr {([$core_box xMin] + [$lane_box xMin]) / 2.0 / $unit}] [expr {[$lane_box yMax] / 2.0 / $unit}]
  station_start east {u_accum_station_* accum_middle* accum_north* coef_middle* east_coef* u_coef_station*} \
    [expr {[$estimator xMax] / double($unit) - 6.0}] $channel_y
}

# The cells stand on a row, in its orientation, so that the floorplan's supply check finds their
# rails; they overlap until global placement spreads them.
proc station_start {name patterns x y} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set x_dbu [expr {round($x * $unit)}]
  set y_dbu [expr {round($y * $unit)}]
  set start ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x_dbu && $x_dbu < [$box xMax] && [$box yMin] <= $y_dbu && $y_dbu < [$box yMax]} {
      set site [[$row getSite] getWidth]
      set start [list [expr {[$box xMin] + ($x_dbu - [$box xMin]) / $site * $site}] [$box yMin] [$row getOrient]]
    }
  }
  if {$start eq ""} {
    error "floorplan: no row at ($x, $y) um for the $name stations"
  }
  lassign $start x_dbu y_dbu orient
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $inst setOrient $orient
        $inst setLocation $x_dbu $y_dbu
        $inst setPlacementStatus PLACED
        incr count
        break
      }
    }
  }
  puts "floorplan: $count cells of the $name stations start at ([format %.1f $x], [format %.1f $y]) um"
}
