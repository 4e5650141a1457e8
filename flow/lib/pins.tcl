# PIN PROCEDURES
# Pins are centred on a track, and place_pin reports each one as moved onto it.
suppress_message PPL 70

# Track positions of a layer in microns, from the block's track grid.
proc track_positions {layer_name axis} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set unit [$block getDbUnitsPerMicron]
  set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  return [lmap track $tracks {expr {double($track) / $unit}}]
}

# Spread slots evenly from low to high along an edge, each on a track of the layer.
proc slot_positions {count low high layer axis} {
  set tracks [track_positions $layer $axis]
  set first [lsearch -sorted -real -bisect $tracks $low]
  incr first
  set last [lsearch -sorted -real -bisect $tracks $high]
  set available [expr {$last - $first + 1}]
  if {$available < $count} {
    error "pins: $count pins need more than the $available $layer tracks from $low to $high um"
  }
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    set track [expr {$first + ($index * $available) / $count}]
    lappend positions [lindex $tracks $track]
  }
  return $positions
}

# Bus bits, lowest first, as a list of pin names.
proc bus_bits {name width {low 0}} {
  set bits {}
  for {set bit $low} {$bit < $low + $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# One pin on the west or east die edge, centred on a horizontal track.
proc place_side_pin {name side y layer} {
  set die [ord::get_die_area]
  set x [expr {$side eq "west" ? [lindex $die 0] : [lindex $die 2]}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.192 0.024} -force_to_die_boundary
}

# One pin on the north or south die edge, centred on a vertical track.
proc place_top_pin {name side x layer} {
  set die [ord::get_die_area]
  set y [expr {$side eq "south" ? [lindex $die 1] : [lindex $die 3]}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
}

# Rows of {west east} pin pairs share a y, so abutting copies join with straight wires.
# An empty name leaves that side of the slot free.
proc place_paired_pins {pairs low high layer} {
  set positions [slot_positions [llength $pairs] $low $high $layer y]
  foreach pair $pairs y $positions {
    lassign $pair west east
    if {$west ne ""} {
      place_side_pin $west west $y $layer
    }
    if {$east ne ""} {
      place_side_pin $east east $y $layer
    }
  }
}

# MACRO PROCEDURES
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {![llength $found]} {
    error "floorplan: no instance of $master_name"
  }
  return [lmap item [lsort -index 0 $found] {lindex $item 1}]
}

proc macro_width {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_height {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# A macro whose top edge meets the core's north edge.
proc place_flush_north {inst x orientation} {
  set top [lindex [ord::get_core_area] 3]
  set y [expr {$top - [macro_height $inst]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

proc place_flush_south {inst x orientation} {
  set bottom [lindex [ord::get_core_area] 1]
  place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orientation -exact
}
