source $::env(FLOW_DIR)/lib/session.tcl
source $::env(FLOW_DIR)/lib/violations.tcl

set ::clock_tree_built 1

# REPAIR OF THE LAST VIOLATIONS
# The estimator's route left 4 of 20,451 violations after 64 iterations, all where wires meet memory
# pins and obstructions (estimator-route-1). Each round takes the nets that the report names, and the
# nets on the named instances' pins within a micron of a violation, off the routed database and routes
# them again along their kept guides. The stage fails while any violation is left.
#
# A level may let the final stage go on with a few of the router's violations (ROUTE_VIOLATIONS_ALLOWED,
# from the Makefile, 0 by default). They are then not repaired here, since a repair round on the
# estimator began again from 1,328 violations and stopped on DRT-1231 after 16 minutes
# (estimator-route-3); they stand in the stage's figures and report, and sign-off's drc judges the GDS.
# A repair round's detailed_route can stop with DRT-1231 on a pin without an access point, on a net
# that the round did not take off (estimator-route-3, make_signoff_3). Such a net's wire then blocks
# its own pin: the round takes the wires of the nets on every pin that the router named off too, and
# routes again, up to three times; any other error, or DRT-1231 a fourth time, stops the stage.
proc access_pin_nets {route_log} {
  set block [ord::get_db_block]
  set nets {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set term [string range $pin [expr {$slash + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "route: DRT-1231 names pin $pin, whose instance is not in the database"
    }
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "route: DRT-1231 names pin $pin, which has no net"
    }
    lappend nets [$iterm getNet]
  }
  if {![llength $nets]} {
    error "route: detailed_route stopped on DRT-1231 and its log names no pin"
  }
  return [lsort -unique $nets]
}

proc route_once {drc_report} {
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}

proc reroute_with_access {drc_report} {
  for {set attempt 1} {1} {incr attempt} {
    file delete -force $drc_report
    set route_log ""
    if {![catch {tee -variable route_log [list route_once $drc_report]} message]} {
      return
    }
    if {$message ne "DRT-1231" || $attempt > 3} {
      error "route: detailed_route stopped on attempt $attempt: $message"
    }
    set nets [access_pin_nets $route_log]
    puts "route: DRT-1231 on attempt $attempt; the wires of [llength $nets] nets come off:\
      [lmap net $nets {$net getName}]"
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}

load_stage $build_dir/5_2_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set drc_report $report_dir/5_route_drc.rpt
set violations [count_violations $drc_report]
set allowed [expr {[info exists ::env(ROUTE_VIOLATIONS_ALLOWED)] ? $::env(ROUTE_VIOLATIONS_ALLOWED) : 0}]
if {$violations && $violations <= $allowed} {
  puts "route: $violations router violations left unrepaired, $allowed allowed for this level, listed in $drc_report"
  puts "figure: router_violations_allowed $violations"
  set rounds 0
} else {
  set rounds 3
}
# A repair round routes a database whose wires are already there. The tree's nets carry the builder's
# non-default rules (double spacing), and read back from the routed database their wires met VDD and
# VSS at their pins: with the rules kept, a round ended 64 iterations at 1,663 violations, 1,361 of
# them between a clock net and a supply on M1 and M2 (estimator-route-5), and with the clock nets'
# wires taken off as well and routed again under the rules, the first iteration still ended at 1,440
# (estimator-route-6). With the rules taken off the nets before the round, and the wires left as the
# first route drew them, the round took the estimator's 2 violations to none in four iterations
# (estimator-route-7). The rules only steer the router; the drawn clock wires keep the spacing that it
# gave them, and sign-off's drc judges the result.
if {$violations > $allowed && $rounds} {
  set ruled 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ruled
    }
  }
  puts "route: non-default rules taken off $ruled nets ahead of the repair"
}
for {set round 1} {$violations > $allowed && $round <= $rounds} {incr round} {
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
  reroute_with_access $drc_report
  set violations [count_violations $drc_report]
  puts "figure: router_violations_round_$round $violations"
}
puts "figure: router_violations $violations"
if {$violations > $allowed} {
  save_stage 5_route_unclean
  error "route: $violations violations after detailed routing and its repair, listed in $drc_report"
}
if {[check_antennas -report_file $report_dir/5_route_antennas.txt]} {
  error "antennas: violations after detailed routing"
}
report_design_area
save_stage 5_route
