# ONE CORNER OF THE TOP'S ROUTED ECO
# A session of its own with one corner loaded and functional mode's constraints, as sign-off times the
# top, and with the flow's margins on the partitions' boundary paths (SDC_BOUNDARY_MARGINS).
# ECO_TASK setup lists each endpoint under the setup margin at SS with the cells of its data path that
# have a faster flavour, slowest first. ECO_TASK hold takes that list at FF and keeps, for each
# endpoint, the first swap that leaves the endpoint's hold at the margin or above. ECO_TASK skew lists
# each port register's clock arrival against the registers' mean, and the worst setup and hold into
# and out of each port branch's registers.
source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(FLOW_DIR)/lib/eco_round.tcl
suppress_message STA 1212
suppress_message STA 1111

set build_dir $::env(BUILD_DIR)
set corner $::env(ECO_CORNER)
foreach lib [corner_libs [dict get {slow SS fast FF} $corner]] {
  read_liberty $lib
}
foreach name $macro_masters {
  read_liberty [macro_lib $name]
}
foreach {name level} $partitions {
  read_liberty [file dirname $build_dir]/$level/abstract/${name}_$corner.lib
}
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SDC_BOUNDARY_MARGINS) 1
read_sdc $::env(SDC_FILE)

set margin $::env(ECO_MARGIN_PS)
set out [open $::env(ECO_OUT) w]
if {$::env(ECO_TASK) eq "setup"} {
  # The endpoints are taken first: each report below frees the paths that find_timing_paths returned.
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    if {[get_full_name [get_property $path startpoint]] in $::env(ECO_LEAVE_FROM)} continue
    lappend endpoints [list [get_property $path endpoint] [get_property $path slack]]
  }
  foreach item $endpoints {
    lassign $item endpoint slack
    set cells {}
    foreach cell_delay [setup_path_cells $endpoint] {
      lassign $cell_delay cell delay
      set faster [eco_faster_master [get_property $cell ref_name]]
      if {$faster ne ""} {
        lappend cells [list [[sta::sta_to_db_inst $cell] getName] $faster $delay]
      }
    }
    if {[llength $cells]} {
      puts $out [list [get_full_name $endpoint] $slack [lsort -real -decreasing -index 2 $cells]]
    }
  }
} elseif {$::env(ECO_TASK) eq "skew"} {
  # Port registers as sign-off counts them: those on paths from and to the core clock's data ports.
  # Each goes with the port branch that clocks it (clkbuf_port_west or _east, directly or through a
  # clock gate), or stands fixed on the station tree.
  lassign [::clock_arrival::measure core_clk] name pins means
  set mean [lindex [dict values $means] 0]
  set registers {}
  foreach cell [get_fanout -from [get_ports {fft_bins_i* fft_valid_i cr_status_i* frame_sync_i}] \
      -endpoints_only -only_cells] {
    dict set registers [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to [get_ports {fft_align_o* cr_data_o* cr_valid_o}] -startpoints_only -only_cells] {
    dict set registers [get_full_name $cell] 1
  }
  set groups {}
  dict for {pin corners} $pins {
    set cell_name [get_full_name [$pin instance]]
    if {![dict exists $registers $cell_name]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set side fixed
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 3 && $side eq "fixed"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      if {[regexp {^clkbuf_port_(west|east)(_[0-9]+)?$} [$driver getName] -> found]} {
        set side $found
      } elseif {[string match ICG* [[$driver getMaster] getName]]} {
        set net [[$driver findITerm CLK] getNet]
      } else {
        break
      }
    }
    set offset [sta::time_sta_ui [expr {[lindex [dict values $corners] 0] - $mean}]]
    puts $out [list offset $side $cell_name [format %.2f $offset]]
    dict lappend groups $side $cell_name
  }
  # Timing into and out of each branch's registers from and to registers elsewhere, which a shift of
  # the branch's clock moves. Paths between two registers of one branch keep their slack.
  foreach side {west east} {
    if {![dict exists $groups $side]} continue
    set members [dict create {*}[concat {*}[lmap name [dict get $groups $side] {list $name 1}]]]
    set cells [get_cells [dict get $groups $side]]
    foreach {way option} {in -to out -from} {
      foreach {check delay} {setup max hold min} {
        set worst ""
        foreach path [find_timing_paths $option $cells -path_delay $delay -group_path_count 5000 \
            -endpoint_path_count 10 -unique_paths_to_endpoint] {
          set other [get_property $path [expr {$way eq "in" ? "startpoint" : "endpoint"}]]
          set other_cell [get_cells -quiet -of_objects $other]
          if {[llength $other_cell] && [dict exists $members [get_full_name $other_cell]]} continue
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        if {$worst ne ""} {
          puts $out [list ${check}_$way $side [format %.2f $worst]]
        }
      }
    }
  }
} else {
  set handle [open $::env(ECO_IN)]
  set block [ord::get_db_block]
  while {[gets $handle line] >= 0} {
    lassign $line endpoint slack cells
    foreach item $cells {
      lassign $item name faster
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      $inst swapMaster [[ord::get_db] findMaster $faster]
      set paths [find_timing_paths -path_delay min -to [sta::find_pin $endpoint]]
      if {![llength $paths] || [get_property [lindex $paths 0] slack] >= $margin} {
        puts $out [list $name $faster]
        break
      }
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
  close $handle
}
close $out
