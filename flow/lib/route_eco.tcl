source $::env(FLOW_DIR)/lib/session.tcl

set ::clock_tree_built 1

# REPAIR OF THE LAST VIOLATIONS
# The estimator's route left 4 of 20,451 violations after 64 iterations, all where wires meet memory
# pins and obstructions (estimator-route-1). Each round takes the nets that the report names, and the
# nets on the named instances' pins within a micron of a violation, off the routed database and routes
# them again along their kept guides. The stage fails while any violation is left.
proc violation_list {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set violations {}
  foreach block [lrange [regexp -all -inline -indices -line {^\s*violation type.*$} $text] 0 end] {
    lappend starts [lindex $block 0]
  }
  if {![info exists starts]} {
    return {}
  }
  lappend starts [string length $text]
  for {set i 0} {$i < [llength $starts] - 1} {incr i} {
    set entry [string range $text [lindex $starts $i] [expr {[lindex $starts [expr {$i + 1}]] - 1}]]
    if {![regexp -line {^\s*srcs:(.*)$} $entry -> sources]} {
      error "route: a violation without sources in the report:\n$entry"
    }
    if {![regexp {bbox\s*=\s*\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)\s*on Layer\s+(\S+)} \
        $entry -> x1 y1 x2 y2 layer]} {
      error "route: a violation without a box in the report:\n$entry"
    }
    lappend violations [list [string map {"\\" ""} [string trim $sources]] [list $x1 $y1 $x2 $y2] $layer]
  }
  return $violations
}

proc violation_nets {violations} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set nets {}
  foreach violation $violations {
    lassign $violation sources box layer
    lassign $box x1 y1 x2 y2
    set found 0
    foreach source $sources {
      set net [$block findNet $source]
      if {$net ne "NULL"} {
        if {[$net getSigType] ni {POWER GROUND}} {
          lappend nets $net
          incr found
        }
        continue
      }
      set inst [$block findInst $source]
      if {$inst eq "NULL"} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMax] < ($x1 - 1) * $unit || [$pin xMin] > ($x2 + 1) * $unit ||
            [$pin yMax] < ($y1 - 1) * $unit || [$pin yMin] > ($y2 + 1) * $unit} continue
        lappend nets $net
        incr found
      }
    }
    if {!$found} {
      error "route: no signal net found for the violation [list $violation]"
    }
  }
  return [lsort -unique $nets]
}

proc count_violations {report} {
  if {![file readable $report]} {
    error "route: no violation report at $report"
  }
  set handle [open $report]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $violations
}

load_stage $build_dir/5_2_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set drc_report $report_dir/5_route_drc.rpt
set violations [count_violations $drc_report]
for {set round 1} {$violations && $round <= 3} {incr round} {
  set nets [violation_nets [violation_list $drc_report]]
  puts "route: repair round $round takes [llength $nets] nets off for $violations violations:\
    [lmap net $nets {$net getName}]"
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set drc_report $report_dir/5_route_eco_$round.rpt
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set violations [count_violations $drc_report]
  puts "figure: router_violations_round_$round $violations"
}
puts "figure: router_violations $violations"
if {$violations} {
  save_stage 5_route_unclean
  error "route: $violations violations after detailed routing and its repair, listed in $drc_report"
}
if {[check_antennas -report_file $report_dir/5_route_antennas.txt]} {
  error "antennas: violations after detailed routing"
}
report_design_area
save_stage 5_route
