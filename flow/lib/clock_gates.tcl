# CLOCK GATE SPLITTING
# A clock gate that drives registers spread over much of the core gets a gated subtree as deep as the
# free tree, which the tree builder balances against the free branches only coarsely. Each such gate
# is split by location: its registers are cut in two along the longer side of their bounding box,
# again and again, until no group has more than max_sinks, and each group gets a copy of the gate at
# its centre, on the same clock, enable and test enable. The copies then stand at the leaves of the
# register tree, like leaf buffers.
proc sink_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y $iterm]
}

# Groups are halved until each has at most max_sinks sinks and spans at most max_span (database
# units) in each direction.
proc bisect_sinks {sinks max_sinks {max_span inf}} {
  if {[llength $sinks] < 2} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $max_sinks && max($span_x, $span_y) <= $max_span} {
    return [list $sinks]
  }
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
    [bisect_sinks [lrange $sorted $half end] $max_sinks $max_span]]
}

proc group_centre {group} {
  set x 0.0
  set y 0.0
  foreach sink $group {
    set x [expr {$x + [lindex $sink 0]}]
    set y [expr {$y + [lindex $sink 1]}]
  }
  return [list [expr {round($x / [llength $group])}] [expr {round($y / [llength $group])}]]
}

# The driver keeps the first group, at its centre, and each other group gets a copy of it at its own
# centre, on the same inputs, driving a net of its own.
proc place_copies {driver groups inputs output suffix} {
  set block [ord::get_db_block]
  set net [[$driver findITerm $output] getNet]
  set index 0
  foreach group $groups {
    lassign [group_centre $group] x y
    if {$index == 0} {
      set copy $driver
    } else {
      set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_${suffix}_$index]
      set copy_net [odb::dbNet_create $block [$net getName]_${suffix}_$index]
      $copy_net setSigType [$net getSigType]
      foreach pin $inputs {
        [$copy findITerm $pin] connect [[$driver findITerm $pin] getNet]
      }
      [$copy findITerm $output] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
  return [expr {$index - 1}]
}

proc split_clock_gates {max_sinks} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set copies 0
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        lappend sinks [sink_location $iterm]
      }
    }
    # A level may group sinks before halving them (bisect_sinks), so a small gate can split too.
    set groups [bisect_sinks $sinks $max_sinks]
    if {[llength $groups] == 1} continue
    incr copies [place_copies $gate $groups {CLK ENA SE} GCLK split]
    puts [format "clock gates: %s drove %d registers, now %d gates" [$gate getName] [llength $sinks] [llength $groups]]
  }
  global_connect
  puts "clock gates: $copies copies added"
  return $copies
}

# LONG LEAVES
# A buffer that drives register clock pins spread wider than max_span is copied by location like a
# clock gate: its sinks are halved along the longer side until each group spans at most max_span, and
# each group gets a copy of the buffer at its centre on the same input net, so every sink keeps its
# number of stages. The original buffer moves to the first group's centre. A buffer that drives only
# registers, more than max_span / 2 from the centre of sinks that need no split, moves there, if the
# tree builder placed it (clkbuf_*): moved repair buffers on a long clock wire left the wire to a
# loaded buffer above them, and the top's accumulation station was clocked 221 ps after its capture
# register.
proc split_long_leaves {max_span_um} {
  set block [ord::get_db_block]
  set limit [expr {round($max_span_um * [$block getDbUnitsPerMicron])}]
  set leaf_nets {}
  set register_pins {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict incr register_pins [[$iterm getNet] getName]
      dict set leaf_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  set copies 0
  set split 0
  set moved 0
  dict for {name net} $leaf_nets {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend sinks [sink_location $iterm]
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set groups [bisect_sinks $sinks inf $limit]
    set buffer [$driver getInst]
    if {[llength $groups] == 1} {
      # Only the tree builder's leaf buffers move: a repair buffer on a long clock wire belongs where
      # it stands.
      if {![string match clkbuf_* [$buffer getName]] || [dict get $register_pins $name] < [llength $sinks]} continue
      # A leaf buffer far from its sinks moves to their centre, which leaves the long wire to the
      # stronger buffer above it.
      lassign [group_centre [lindex $groups 0]] x y
      lassign [$buffer getLocation] buffer_x buffer_y
      if {abs($x - $buffer_x) + abs($y - $buffer_y) > $limit / 2} {
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr moved
      }
      continue
    }
    incr copies [place_copies $buffer $groups A Y leaf]
    incr split
  }
  global_connect
  puts "clock: $split leaf buffers wider than $max_span_um um split into $copies more copies, $moved moved to their sinks"
}
