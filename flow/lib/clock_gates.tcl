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

proc bisect_sinks {sinks max_sinks} {
  if {[llength $sinks] <= $max_sinks} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_sinks] \
    [bisect_sinks [lrange $sorted $half end] $max_sinks]]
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
    set index 0
    foreach group $groups {
      lassign [group_centre $group] x y
      if {$index == 0} {
        set copy $gate
        set copy_net $net
      } else {
        set name [$gate getName]_split_$index
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        set copy_net [odb::dbNet_create $block [$net getName]_split_$index]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $copy_net
        foreach sink $group {
          set iterm [lindex $sink 2]
          $iterm disconnect
          $iterm connect $copy_net
        }
        incr copies
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr index
    }
    puts [format "clock gates: %s drove %d registers, now %d gates" [$gate getName] [llength $sinks] [llength $groups]]
  }
  global_connect
  puts "clock gates: $copies copies added"
  return $copies
}
