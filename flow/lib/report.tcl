# PLACEMENT FIGURES
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]

set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set flops 0
set slvt 0
set clock_gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match SDF* $name] || [string match DFF* $name]} {
      incr flops
    }
    if {[string match ICG* $name]} {
      incr clock_gates
    }
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
}

set figures [dict create]
dict set figures setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
dict set figures setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
dict set figures hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
dict set figures cells $cells
dict set figures flops $flops
dict set figures clock_gates $clock_gates
dict set figures slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]
dict set figures cell_area_um2 [format %.1f $cell_area]
dict set figures macro_area_um2 [format %.1f $macro_area]
dict set figures core_area_um2 [format %.1f $core_area]
dict set figures utilisation_pct [format %.1f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

set handle [open $report_dir/${report_stage}_figures.txt w]
dict for {key value} $figures {
  puts $handle "$key $value"
  puts "figure: $key $value"
}
close $handle

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > $report_dir/${report_stage}_setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/${report_stage}_hold_paths.txt
report_design_area

# FAILING PATHS BY GROUP
# Bus bits and generate indices are folded, so each line is one kind of path for the RTL owner.
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set ends {}
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    set name [get_full_name $pin]
    regsub -all {\[[0-9]+\]} $name {[*]} name
    regsub {/[A-Z]+$} $name {} name
    lappend ends $name
  }
  set key [join $ends " -> "]
  set slack [get_property $path slack]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set groups $key [list 1 $slack]
  }
}
set rows {}
dict for {key value} $groups {
  lappend rows [list $key {*}$value]
}
set handle [open $report_dir/${report_stage}_path_groups.txt w]
puts $handle "endpoints worst_ps path"
foreach row [lsort -real -index 2 $rows] {
  puts $handle [format "%9d %8.1f %s" [lindex $row 1] [lindex $row 2] [lindex $row 0]]
}
close $handle
