proc fail {check lines} {
  foreach line $lines {
    puts "\[$check\] $line"
  }
  error "$check: [llength $lines] faults"
}

# TIMING CONSTRAINTS
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  set lines [lsearch -all -inline -regexp [split $log "\n"] {\S}]
  if {[llength $lines]} {
    fail constrained $lines
  }
  puts "constrained: every endpoint has a clock and a constraint"
}

# MACROS
proc block_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc check_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set core [$block getCoreArea]
  set grid [$tech getManufacturingGrid]
  set faults {}
  set macros [block_instances]

  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name at ($x $y) is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach fault [check_macro_pin_tracks $inst] {
      lappend faults $fault
    }
  }

  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] \
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }

  if {[llength $faults]} {
    fail macros $faults
  }
  puts "macros: [llength $macros] placed, fixed, inside the core, on grid and apart"
}

# Signal pins must land on the routing tracks of their layer, or the router cannot reach them.
proc check_macro_pin_tracks {inst} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      return [list "[$inst getName]/[$mterm getName] is on [$layer getName], which has no tracks"]
    }
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
      set tracks [$grid getGridY]
    } else {
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      set tracks [$grid getGridX]
    }
    if {[lsearch -sorted -integer $tracks $center] < 0} {
      return [list "[$inst getName]/[$mterm getName] is off the [$layer getName] tracks"]
    }
  }
  return {}
}

# SUPPLIES
proc check_supplies {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
  if {[llength $faults]} {
    fail supplies [lrange $faults 0 49]
  }
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
      fail supplies [list "$net fails check_power_grid"]
    }
  }
  puts "supplies: every supply pin is on a net and both grids pass check_power_grid"
}
