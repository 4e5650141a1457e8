# ROUTED ECO ROUND
# The last setup misses of a level, mended on its routed database before fill, on extracted parasitics.
# A level's own eco.tcl (flow/LEVEL/eco.tcl) sources and calls these. Hold buffers routed on the routed
# database were tried and did not converge (runs/routed-eco-1.rst).
#
# Setup: cells on the failing paths swap to a faster threshold flavour, which keeps every footprint and
# wire. A clock gate that ends a failing path swaps first: the enable's setup time of ICGx1 at SS falls
# from 57 ps (R) to 41 ps (L) and 34 ps (SL) in the kit's Liberty.
#
# Extraction drops the router's patches from the database in memory (flow/lib/finish.tcl), so the
# parasitics come from a session of their own.
proc eco_routed_parasitics {odb} {
  global build_dir corner_process platform_dir
  set spef $build_dir/5_3_eco_before.spef
  set script $build_dir/5_3_eco_extract.tcl
  set handle [open $script w]
  puts $handle [list read_db $odb]
  puts $handle [list extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules]
  puts $handle [list write_spef $spef]
  close $handle
  exec openroad -no_init -no_splash -threads [thread_count] -exit $script >@ stdout 2>@ stderr
  foreach corner [dict keys $corner_process] {
    read_spef -corner $corner $spef
  }
  puts [format "figure: eco_before_setup_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts [format "figure: eco_before_hold_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

proc eco_faster_master {master} {
  if {[regexp {^(.*_)(L|R)$} $master -> stem flavour]} {
    return $stem[dict get {L SL R L} $flavour]
  }
  return ""
}

proc eco_swap {inst master} {
  [sta::sta_to_db_inst $inst] swapMaster [[ord::get_db] findMaster $master]
}

# The data path of the worst setup path to a pin, as {instance delay} pairs: the cells after the
# launching register or input port.
proc setup_path_cells {pin} {
  utl::teeStringBegin
  report_checks -path_delay max -to $pin -format full
  set text [utl::teeStringEnd]
  set cells {}
  foreach line [split [lindex [split [string map {"data arrival time" \x01} $text] \x01] 0] "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(\S+)\s+\(in\)} $line]} {
      set cells {}
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> delay name port master]} {
      if {[regexp {^(SDF|DFF)} $master]} {
        if {$port in {Q QN}} {
          set cells {}
        }
      } elseif {![regexp {^ICG} $master]} {
        lappend cells [list [[sta::find_pin $name/$port] instance] $delay]
      }
    }
  }
  return $cells
}

# Swaps toward a faster flavour until no endpoint lies below the margin (ps) or a round finds nothing
# to swap. Each round takes every failing endpoint once: its clock gate if the path ends at one, else
# the slowest cell of its data path that has a faster flavour. Paths from the ports in leave_from are
# left alone: the flow's implement mode times the scan enable at the core period only to build its
# tree, and sign-off's shift mode gives it half of 10 ns.
proc eco_setup_swaps {margin {leave_from {}}} {
  set total 0
  for {set round 1} {$round <= 8} {incr round} {
    set count 0
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 500 \
        -endpoint_path_count 1] {
      if {[get_full_name [get_property $path startpoint]] ni $leave_from} {
        lappend endpoints [get_property $path endpoint]
      }
    }
    foreach endpoint $endpoints {
      set inst [$endpoint instance]
      if {$inst ne "NULL" && [string match ICG* [get_property $inst ref_name]]} {
        set faster [eco_faster_master [get_property $inst ref_name]]
        if {$faster ne ""} {
          eco_swap $inst $faster
          incr count
          continue
        }
      }
      set best ""
      set best_delay -1
      foreach item [setup_path_cells $endpoint] {
        lassign $item cell delay
        if {[eco_faster_master [get_property $cell ref_name]] ne "" && $delay > $best_delay} {
          set best $cell
          set best_delay $delay
        }
      }
      if {$best ne ""} {
        eco_swap $best [eco_faster_master [get_property $best ref_name]]
        incr count
      }
    }
    puts "eco: setup round $round, [llength $endpoints] endpoints below $margin ps, $count cells one flavour faster"
    incr total $count
    if {!$count} {
      break
    }
  }
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 20 \
      -endpoint_path_count 1] {
    if {[get_full_name [get_property $path startpoint]] in $leave_from} continue
    puts [format "eco: setup left %.1f ps at %s from %s" [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
  puts "figure: eco_setup_swaps $total"
  puts [format "figure: eco_setup_after_swaps_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
