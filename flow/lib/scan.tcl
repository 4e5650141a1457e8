# SCAN REPLACEMENT
# OpenROAD's scan_replace fails on ASAP7, so each DFFHQN becomes the SDFH of the same drive and
# flavour by hand. The instance keeps its name, so registers still match the RTL.
proc scan_replace {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net scan_en_i]
  set count 0

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set connections {}
    foreach pin {D CLK QN} {
      dict set connections $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr count
  }
  puts "scan: $count flops replaced by SDFH"

  join_clock_gate_test_enables
}

# Clock gates from synthesis have their test enable tied low. Every gate must open during shift.
proc join_clock_gate_test_enables {} {
  set scan_enable [port_net scan_en_i]
  set joined 0
  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $scan_enable} continue
    $pin disconnect
    $pin connect $scan_enable
    incr joined
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      remove_driver_cell $net
    }
  }
  puts "scan: $gates clock gates, $joined test enables joined to scan_en_i"
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Remove the tie or buffer that drives a net nobody reads any more.
proc remove_driver_cell {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set outputs 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
        incr outputs
      }
    }
    if {$outputs == 0 && [[$inst getMaster] getName] ne ""} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# CLOCK DOMAINS
# The clock port that reaches a register, traced back through buffers, inverters and clock gates.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Until placement each scan flop shifts from its own output. A chain in netlist order would pull
# unrelated flops together in global placement.
proc scan_hold_local {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
    incr count
  }
  puts "scan: $count flops shift from their own output until placement"
}

# STITCHING
# Chains are cut from a serpentine through horizontal bands, so each chain stays in one area.
# SDFH has only QN, so every stage inverts the shifted data.
proc scan_stitch {band_height} {
  global scan_chains scan_chain_last_avoid
  set block [ord::get_db_block]
  set band [expr {int($band_height * [$block getDbUnitsPerMicron])}]

  set flops_by_clock {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend flops_by_clock [clock_source $inst] $inst
  }

  set faults {}
  dict for {clock flops} $flops_by_clock {
    if {![dict exists $scan_chains $clock]} {
      lappend faults "[llength $flops] flops clocked from '$clock', which has no chain"
    }
  }
  if {[llength $faults]} {
    fail scan $faults
  }

  dict for {clock chains} $scan_chains {
    set flops {}
    if {[dict exists $flops_by_clock $clock]} {
      set flops [dict get $flops_by_clock $clock]
    }
    set ordered [serpentine $flops $band]
    set count [llength $chains]
    set total [llength $ordered]
    for {set index 0} {$index < $count} {incr index} {
      set first [expr {$index * $total / $count}]
      set last [expr {($index + 1) * $total / $count - 1}]
      set chain [lrange $ordered $first $last]
      set chain [ends_at_ports $chain [lindex $chains $index] $scan_chain_last_avoid]
      connect_chain [lindex $chains $index] $chain
      puts "scan: chain [lindex $chains $index] on $clock, [llength $chain] flops"
    }
  }
}

proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  return [lmap item $sorted {lindex $item 3}]
}

# A chain starts at its flop nearest its scan input port and ends at its flop nearest its scan output
# port, with the rest in serpentine order between them, turned round if that brings its ends nearer
# those two. Cut from the serpentine alone, a chain's ends could lie far from its ports: the
# estimator's scan_out_o[7] missed output setup by 132.3 ps (estimator_full_2), and the top's scan
# inputs into the estimator missed setup by 72 ps at global route (top-final-3). The hops to and from
# the ends are flop-to-flop shift paths with the whole cycle. The last flop is never the first stage
# of a synchroniser.
proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc flop_distance {inst location} {
  lassign [$inst getLocation] x y
  lassign $location px py
  return [expr {abs($x - $px) + abs($y - $py)}]
}

proc nearest_flop {flops location {pattern ""}} {
  set best ""
  foreach inst $flops {
    if {$pattern ne "" && [regexp $pattern [$inst getName]]} continue
    set distance [flop_distance $inst $location]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc ends_at_ports {chain index pattern} {
  if {[llength $chain] < 3} {
    return [avoid_tail $chain $pattern]
  }
  set input [port_location "scan_in_i\[$index\]"]
  set output [port_location "scan_out_o\[$index\]"]
  set tail [nearest_flop $chain $output $pattern]
  if {$tail eq ""} {
    error "scan: every flop of a chain matches '$pattern'"
  }
  set rest [lsearch -all -inline -not -exact $chain $tail]
  set head [nearest_flop $rest $input]
  set rest [lsearch -all -inline -not -exact $rest $head]
  if {[llength $rest]} {
    lassign [[lindex $rest 0] getLocation] x0 y0
    lassign [[lindex $rest end] getLocation] x1 y1
    set forward [expr {[flop_distance $head [list $x0 $y0]] + [flop_distance $tail [list $x1 $y1]]}]
    set backward [expr {[flop_distance $head [list $x1 $y1]] + [flop_distance $tail [list $x0 $y0]]}]
    if {$backward < $forward} {
      set rest [lreverse $rest]
    }
  }
  return [concat [list $head] $rest [list $tail]]
}

# A chain must not end on the first stage of a synchroniser.
proc avoid_tail {chain pattern} {
  for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
    if {![regexp $pattern [[lindex $chain $position] getName]]} break
  }
  if {$position < 0} {
    error "scan: every flop of a chain matches '$pattern'"
  }
  set tail [lindex $chain $position]
  set chain [lreplace $chain $position $position]
  return [linsert $chain end $tail]
}

proc connect_chain {index chain} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in_i\[$index\]"]
  foreach inst $chain {
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set output [$block findBTerm "scan_out_o\[$index\]"]
  set old [$output getNet]
  if {$old eq $previous} return
  if {$old ne "NULL"} {
    $output disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        remove_driver_cell $old
      }
    }
  }
  $output connect $previous
}
