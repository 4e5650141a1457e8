# ROUTED ECO
# A repair round on the routed database, before fill, for a level whose own eco.tcl asks for it. The
# slew, capacitance and hold misses that the last global route left (the top's lane 3 scan input at
# 424.7 ps of slew, its cr_status_i inputs 10.2 ps short of hold at FF, top_full_1) are repaired on
# extracted parasitics. The round follows the kit's ECO practice: start an incremental global route,
# repair, legalise only the new and resized cells (every other cell is locked meanwhile), take the
# wires off each net whose pins changed or moved, finish the incremental route, and route those nets
# again. The round fails while the router leaves any violation.
#
# No level calls it yet. On the top's first try (top-final-3, first attempt) the repair added 52 cells
# and took 114 nets off, but the incremental global route on the reloaded database wrote guides for
# every net, and the detailed router routed all of them again over the kept wires: its first
# iteration ended at 278,820 violations and the stage was stopped. The incremental route needs its
# guides from the routed database, or the router only the nets taken off, before a level uses this.

# A net's pins with their cells' names, masters and locations. A net whose list changes is routed again.
proc eco_net_signature {net} {
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend items [list port [$bterm getName]]
  }
  return [lsort $items]
}

proc eco_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set signatures [$net getName] [eco_net_signature $net]
  }
  return $signatures
}

proc eco_read_extracted {name} {
  global platform_dir corner_process build_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  foreach corner [dict keys $corner_process] {
    read_spef -corner $corner $build_dir/$name.spef
  }
}

proc routed_eco {slew_margin hold_margin} {
  global build_dir report_dir signal_layers clock_layers
  set block [ord::get_db_block]
  eco_read_extracted 5_3_eco_before
  report_check_types -max_slew -max_capacitance -violators > $report_dir/5_3_eco_electrical_before.txt
  puts [format "figure: eco_before_hold_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts [format "figure: eco_before_setup_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

  set before [eco_signatures]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin 10
  repair_timing -hold -hold_margin $hold_margin -verbose

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed {}
  dict for {name signature} [eco_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
      lappend changed $name
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
  puts "eco: $added cells added, [llength $changed] nets to route again"
  puts "figure: eco_cells_added $added"
  puts "figure: eco_nets_rerouted [llength $changed]"
  global_route -end_incremental

  set drc_report $report_dir/5_3_eco_drc.rpt
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set violations [count_violations $drc_report]
  puts "figure: eco_router_violations $violations"
  if {$violations} {
    write_db $build_dir/5_3_eco_unclean.odb
    error "eco: $violations violations after the routed repair, listed in $drc_report"
  }
  write_db $build_dir/5_3_eco.odb
}
