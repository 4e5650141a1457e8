# Register clock figures of a level's tree stage, on placement parasitics or after a global route
# without repair (PARASITICS=placement or global). It is a probe for judging a clock plan, no flow
# stage: the global route follows route.tcl's layer adjustments but saves nothing.
#   FLOW_DIR=flow LEVEL=estimator BUILD_DIR=... SDC_FILE=constraints/eq_estimator.sdc \
#     SIGNOFF_MODE=implement PARASITICS=global openroad -threads 4 -exit tests/probes/clock_spread.tcl
source $::env(FLOW_DIR)/lib/session.tcl

set ::clock_tree_built 1
set parasitics $::env(PARASITICS)
load_stage $build_dir/4_cts.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
if {$parasitics eq "global"} {
  set route_adjustments {M2 0.20 M3 0.10 M4 0.20 M5 0.05}
  set route_options {}
  if {[file exists $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl]} {
    source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl
  }
  dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  pin_access
  global_route -congestion_iterations 30 -verbose {*}$route_options
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# REGISTER ARRIVALS
# Pins are grouped by the instance name patterns in CLOCK_GROUPS (name pattern pairs).
set groups [expr {[info exists ::env(CLOCK_GROUPS)] ? $::env(CLOCK_GROUPS) :
  {slot {u_core.slot_q*} store {u_core.g_store*}}}]
set report $report_dir/clock_spread_$parasitics.txt
file delete $report
proc note {line} {
  set handle [open $::report a]
  puts $handle $line
  close $handle
  puts "figure: $line"
}

lassign [::clock_arrival::measure core_clk] name pins means
foreach corner [dict keys $corner_process] {
  set all {}
  set by_group {}
  dict for {pin corners} $pins {
    set arrival [sta::time_sta_ui [dict get $corners $corner]]
    lappend all $arrival
    set inst [get_full_name [$pin instance]]
    foreach {group pattern} $groups {
      if {[string match $pattern $inst]} {
        dict lappend by_group $group $arrival
      }
    }
  }
  set sorted [lsort -real $all]
  set count [llength $sorted]
  set lines [list [format "%s registers %d min %.1f p5 %.1f mean %.1f p95 %.1f max %.1f ps" $corner $count \
    [lindex $sorted 0] [lindex $sorted [expr {$count / 20}]] [expr {[tcl::mathop::+ {*}$all] / $count}] \
    [lindex $sorted [expr {$count - 1 - $count / 20}]] [lindex $sorted end]]]
  foreach {group pattern} $groups {
    if {![dict exists $by_group $group]} {
      error "clock: no register matches $pattern"
    }
    set values [dict get $by_group $group]
    lappend lines [format "%s %s %d min %.1f mean %.1f max %.1f ps" $corner $group [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values]]
  }
  foreach line $lines {
    note $line
  }
}

# CLOCK NETS AROUND MEMORIES
# A clock net with pins west and east of a memory, both beside it rather than below it, must run
# around the memory.
set block [ord::get_db_block]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
set around {}
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  incr clock_nets
  set points [lmap iterm [$net getITerms] {lrange [$iterm getAvgXY] 1 2}]
  foreach memory $memories {
    set box [$memory getBBox]
    set west 0
    set east 0
    foreach point $points {
      lassign $point x y
      if {$y < [$box yMin]} continue
      if {$x < [$box xMin]} {
        set west 1
      } elseif {$x > [$box xMax]} {
        set east 1
      }
    }
    if {$west && $east} {
      lappend around "[$net getName] around [$memory getName]"
      break
    }
  }
}
note [format "clock nets %d, with pins on both sides of a memory %d" $clock_nets [llength $around]]
foreach line $around {
  note "  $line"
}

# ARRIVALS BY AREA
# Registers are grouped by where they stand: above the memories' lowest edge by the number of
# memories west of them (channel_N), below it likewise (band_N).
set bottom [tcl::mathfunc::min {*}[lmap memory $memories {[$memory getBBox] yMin}]]
set columns [lmap memory $memories {[$memory getBBox] xMin}]
foreach corner [dict keys $corner_process] {
  set areas {}
  dict for {pin corners} $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set index 0
    foreach column $columns {
      if {$x >= $column} {
        incr index
      }
    }
    set area [expr {$y < $bottom ? "band" : "channel"}]_$index
    dict lappend areas $area [sta::time_sta_ui [dict get $corners $corner]]
  }
  foreach area [lsort [dict keys $areas]] {
    set values [dict get $areas $area]
    note [format "%s %-10s %4d registers, mean %.1f ps" $corner $area [llength $values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}

# TIMING
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  note [format "worst %s %.1f ps on %d endpoints" $check $worst [sta::endpoint_violation_count $side]]
}
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 >> $report
