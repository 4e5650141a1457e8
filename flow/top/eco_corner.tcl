# ONE CORNER OF THE TOP'S ROUTED ECO
# A session of its own with one corner loaded and functional mode's constraints, as sign-off times the
# top: with both corners in one session the registers' mean clock arrival, and so the port budgets,
# came out 32 to 36 ps later than in a session of one corner (make_signoff_9's first top layout).
# ECO_TASK setup lists each endpoint under the setup margin at SS with the cells of its data path that
# have a faster flavour, slowest first. ECO_TASK hold takes that list at FF and keeps, for each
# endpoint, the first swap that leaves the endpoint's hold at the margin or above.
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
