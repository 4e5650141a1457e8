set root [file dirname [file dirname [file normalize [info script]]]]
set started [clock milliseconds]
set failures {}
set rows {}
set inputs {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "flat timing: FAIL $message"
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc add_row {group item figure value count status} {
  global rows corner
  lappend rows [list $group $item $corner $figure $value $count $status]
}

# Partition of a cell or pin
proc owner {name} {
  global partitions
  foreach {instance level} $partitions {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

# with_output_to_variable runs its body in its own scope and returns an error as if it were output,
# so commands are captured here instead.
proc captured {body} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} result]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "$result [string trim $text]"
  }
  return $text
}

proc elapsed {} {
  return [format %.0f [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# SUMMARY
# Every error ends here as a listed failure, because sta leaves its script with exit status 0 after
# an uncaught error.
proc finish {} {
  global rows failures corner out_dir inputs

  set csv [open $out_dir/summary.csv w]
  puts $csv "group,item,corner,figure,value_ps,paths,status"
  foreach row $rows {
    puts $csv [join [lmap field $row {expr {[string match {*[, ]*} $field] ? "\"$field\"" : $field}}] ,]
  }
  close $csv

  set report [open $out_dir/summary.rpt w]
  puts $report "Flat timing of eq_top at the $corner corner, [elapsed] s"
  puts $report ""
  foreach path $inputs {
    if {[file exists $path]} {
      puts $report "  $path, [clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S}]"
    } else {
      puts $report "  $path, missing"
    }
  }
  puts $report ""
  set layout "%-14s %-40s %-12s %10s %7s  %s"
  puts $report [format $layout group item figure "value (ps)" paths status]
  foreach row $rows {
    lassign $row group item row_corner figure value count status
    puts $report [format $layout $group $item $figure $value $count $status]
  }
  puts $report ""
  if {[llength $failures]} {
    puts $report "[llength $failures] failures:"
    foreach message $failures {
      puts $report "  $message"
    }
  } else {
    puts $report "No failures."
  }
  close $report

  if {[llength $failures]} {
    puts "flat timing: FAILED with [llength $failures] failures after [elapsed] s"
    exit 1
  }
  puts "flat timing: PASS after [elapsed] s"
  exit 0
}

if {[catch {
  set corner [setting FLAT_CORNER]
  set out_dir [setting FLAT_OUT]
  set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT]
  file mkdir $out_dir
  file delete {*}[glob -nocomplain $out_dir/*]
} message]} {
  puts "flat timing: FAIL $message"
  exit 1
}

if {[catch {
  # LIBRARIES
  source $root/flow/lib/platform.tcl
  if {![dict exists $corner_process $corner]} {
    error "corner '$corner' is none of [dict keys $corner_process]"
  }
  suppress_msg 1212 1111
  set libraries [corner_libs [dict get $corner_process $corner]]
  # The memories have only a typical view, which serves both corners.
  foreach name $macro_masters {
    lappend libraries [macro_lib $name]
  }
  foreach library $libraries {
    if {![file readable $library]} {
      error "Liberty $library cannot be read"
    }
    read_liberty $library
  }

  # NETLISTS
  set partitions {u_lane_0 lane u_lane_1 lane u_lane_2 lane u_lane_3 lane u_estimator estimator}
  foreach level {lane estimator top} {
    set netlist [setting FLAT_[string toupper $level]_NETLIST]
    lappend inputs $netlist
    if {![file readable $netlist]} {
      error "the $level netlist $netlist cannot be read"
    }
    read_verilog $netlist
  }
  # Link
  set link_log [captured { link_design eq_top }]
  foreach line [split $link_log "\n"] {
    if {[string match -nocase *warning* $line] || [string match -nocase *error* $line]} {
      fail "link: [string trim $line]"
    }
  }
  foreach {instance level} $partitions {
    set cell [get_cells -quiet $instance]
    if {![llength $cell] || ![get_property $cell is_hierarchical]} {
      error "$instance is not linked to the $level netlist"
    }
    if {![llength [get_cells -quiet $instance/*]]} {
      error "$instance is linked to an empty module"
    }
  }
  puts "flat timing: linked eq_top, [llength [get_cells -hierarchical *]] instances, [elapsed] s"
} message]} {
  fail $message
  finish
}

# PARASITICS
# The top's SPEF goes first. Read after the partitions', it replaces their part of every net that
# crosses a partition pin instead of joining it, and those wires are then timed without parasitics.
set parasitics [list {} top]
foreach {instance level} $partitions {
  lappend parasitics $instance $level
}
foreach {instance level} $parasitics {
  if {[catch {
    set spef [setting FLAT_[string toupper $level]_SPEF]
    if {$spef ni $inputs} {
      lappend inputs $spef
    }
    if {![file readable $spef]} {
      error "the $level SPEF $spef cannot be read"
    }
    if {$instance eq ""} {
      set spef_log [captured { read_spef $spef }]
    } else {
      set spef_log [captured { read_spef -path $instance $spef }]
    }
    set warnings [lsearch -all -inline -regexp [split $spef_log "\n"] {(?i)warning|error}]
    if {[llength $warnings]} {
      error "[llength $warnings] warnings while reading $spef for [expr {$instance eq {} ? {eq_top} : $instance}]:\
        [lindex $warnings 0]"
    }
  } message]} {
    fail $message
  }
}

# Drivers without a load (the tree's dummy loads, unused memory outputs) have nothing to annotate.
if {[catch {
  set annotation_log [captured { report_parasitic_annotation -report_unannotated }]
  set annotation_file [open $out_dir/annotation.rpt w]
  puts $annotation_file $annotation_log
  close $annotation_file

  # Annotation by driver
  set section ""
  set unannotated 0
  set unloaded 0
  set unannotated_by {}
  set partial 0
  foreach line [split $annotation_log "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set section unannotated
      set unannotated_found $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set section partial
      set partial $count
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      if {[llength [get_ports -quiet $name]]} {
        incr unannotated
        dict incr unannotated_by top
        continue
      }
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        error "the unannotated driver $name is not found"
      }
      set loads 0
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] && $net ne "NULL"} {
        set connected [$net connected_pin_iterator]
        while {[$connected has_next]} {
          set other [$connected next]
          set direction [get_property $other direction]
          if {[$other is_top_level_port]} {
            if {$direction eq "output"} {
              incr loads
            }
          } elseif {![get_property $other is_hierarchical] && $direction in {input bidirect}} {
            incr loads
          }
        }
        $connected finish
      }
      if {$loads} {
        incr unannotated
        dict incr unannotated_by [owner $name]
      } else {
        incr unloaded
      }
    } elseif {[string trim $line] ne "" && $section eq ""} {
      error "report_parasitic_annotation printed an unexpected line: $line"
    }
  }
  if {$section ne "partial" || $unannotated + $unloaded != $unannotated_found} {
    error "the output of report_parasitic_annotation could not be parsed"
  }
  # Annotation limit
  set status ok
  if {$unannotated + $partial > $unannotated_limit} {
    set status fail
    dict for {owner count} $unannotated_by {
      fail "parasitics: $count drivers in $owner have no parasitics"
    }
    fail "parasitics: $unannotated drivers are unannotated and $partial partially annotated,\
      above the limit of $unannotated_limit"
  }
  add_row parasitics "drivers without parasitics" unannotated $unannotated {} $status
  dict for {owner count} $unannotated_by {
    add_row parasitics "drivers without parasitics, $owner" unannotated $count {} $status
  }
  add_row parasitics "drivers with some loads missing" partial $partial {} $status
  add_row parasitics "drivers without a load" unloaded $unloaded {} ok
} message]} {
  fail "parasitic annotation: $message"
}

# CONSTRAINTS
if {[catch {
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  set sdc_log [captured { read_sdc $root/constraints/eq_top.sdc }]
  set warnings [lsearch -all -inline -regexp [split $sdc_log "\n"] {(?i)warning|error}]
  if {[llength $warnings]} {
    error "[llength $warnings] warnings while reading the SDC: [lindex $warnings 0]"
  }
} message]} {
  fail "constraints: $message"
  finish
}
puts "flat timing: annotated and constrained, [elapsed] s"

# BUS SEGMENTS
# Bits tied low or left unused at the ends of the row have no path and add nothing to a count.
set segments {
  stream        "west station to lane 0"     {u_lane_0/stream_west_i*}
  stream        "lane 0 to lane 1"           {u_lane_1/stream_west_i*}
  stream        "lane 1 to lane 2"           {u_lane_2/stream_west_i*}
  stream        "lane 2 to lane 3"           {u_lane_3/stream_west_i*}
  result        "lane 0 to lane 1"           {u_lane_1/result_west_i*}
  result        "lane 1 to lane 2"           {u_lane_2/result_west_i*}
  result        "lane 2 to lane 3"           {u_lane_3/result_west_i*}
  result        "lane 3 to east station"     {u_lane_3/result_east_o*}
  accumulation  "lane 0 to lane 1"           {u_lane_1/accum_west_i* u_lane_1/accum_west_valid_i}
  accumulation  "lane 1 to lane 2"           {u_lane_2/accum_west_i* u_lane_2/accum_west_valid_i}
  accumulation  "lane 2 to lane 3"           {u_lane_3/accum_west_i* u_lane_3/accum_west_valid_i}
  accumulation  "lane 3 to top station"      {u_lane_3/accum_east_o* u_lane_3/accum_east_valid_o}
  accumulation  "top station to estimator"   {u_estimator/accum_i* u_estimator/accum_valid_i}
  accumulation  "ready, lane 1 to lane 0"    {u_lane_0/accum_east_ready_i}
  accumulation  "ready, lane 2 to lane 1"    {u_lane_1/accum_east_ready_i}
  accumulation  "ready, lane 3 to lane 2"    {u_lane_2/accum_east_ready_i}
  accumulation  "ready, top station to lane 3" {u_lane_3/accum_east_ready_i}
  accumulation  "ready, estimator to station" {u_estimator/accum_ready_o}
  coefficient   "estimator to top station"   {u_estimator/coef_o* u_estimator/coef_valid_o}
  coefficient   "top station to lane 3"      {u_lane_3/coef_east_i* u_lane_3/coef_east_valid_i}
  coefficient   "lane 3 to lane 2"           {u_lane_2/coef_east_i* u_lane_2/coef_east_valid_i}
  coefficient   "lane 2 to lane 1"           {u_lane_1/coef_east_i* u_lane_1/coef_east_valid_i}
  coefficient   "lane 1 to lane 0"           {u_lane_0/coef_east_i* u_lane_0/coef_east_valid_i}
  status        "east station to lane 3"     {u_lane_3/status_east_i*}
  status        "lane 3 to lane 2"           {u_lane_2/status_east_i*}
  status        "lane 2 to lane 1"           {u_lane_1/status_east_i*}
  status        "lane 1 to lane 0"           {u_lane_0/status_east_i*}
  status        "lane 0 to west station"     {u_lane_0/status_west_o*}
  configuration "top station to estimator"   {u_estimator/cfg_valid_i u_estimator/cfg_write_i
                                               u_estimator/cfg_addr_i* u_estimator/cfg_wdata_i*}
  configuration "estimator to top station"   {u_estimator/cfg_ack_o u_estimator/cfg_rdata_o*}
  commit        "sequencer to estimator"     {u_estimator/commit_i}
  commit        "estimator to sequencer"     {u_estimator/refresh_done_o}
  reset         "distribution to lane 0"     {u_lane_0/rst_ni}
  reset         "distribution to lane 1"     {u_lane_1/rst_ni}
  reset         "distribution to lane 2"     {u_lane_2/rst_ni}
  reset         "distribution to lane 3"     {u_lane_3/rst_ni}
  reset         "distribution to estimator"  {u_estimator/rst_ni}
}

# Checks by corner
set checks {min hold}
if {$corner eq "slow"} {
  set checks {max setup min hold}
}
set path_limit 1000000

# Worst path to each endpoint
proc time_group {group item figure delay arguments report_file} {
  global path_limit
  set ends [find_timing_paths {*}$arguments -path_delay $delay -group_path_count $path_limit \
    -endpoint_path_count 1]
  if {![llength $ends]} {
    fail "$group, $item: no timed $figure path"
    add_row $group $item $figure {} 0 "no path"
    return
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  set slack [ps [$worst slack]]
  set status ok
  if {$slack < 0} {
    set status fail
    fail "$group, $item: worst $figure slack $slack ps over [llength $ends] paths"
  }
  add_row $group $item $figure $slack [llength $ends] $status
  report_checks {*}$arguments -path_delay $delay -format full_clock_expanded -fields {cap slew} \
    -digits 1 >> $report_file
}

# Segment timing
foreach {delay figure} $checks {
  set report_file $out_dir/segments_$figure.rpt
  close [open $report_file w]
  foreach {group item patterns} $segments {
    if {[catch {
      set pins [get_pins -quiet $patterns]
      if {![llength $pins]} {
        error "no partition pin matches $patterns"
      }
      time_group $group $item $figure $delay [list -through $pins] $report_file
    } message]} {
      fail "$group, $item: $message"
      add_row $group $item $figure {} 0 error
    }
  }
}
puts "flat timing: bus segments timed, [elapsed] s"

# WHOLE DESIGN AND EACH PARTITION
# Registers and memories by partition
set sequential [dict create]
foreach cell [concat [all_registers -cells] [get_cells -hierarchical -quiet -filter is_memory *]] {
  dict lappend sequential [owner [get_full_name $cell]] $cell
}

# Design and partition timing
foreach {delay figure} $checks {
  set report_file $out_dir/design_$figure.rpt
  close [open $report_file w]
  if {[catch {
    time_group design "whole design" $figure $delay {} $report_file
  } message]} {
    fail "whole design, $figure: $message"
    add_row design "whole design" $figure {} 0 error
  }
  foreach owner [concat [dict keys $partitions] top] {
    if {[catch {
      if {![dict exists $sequential $owner]} {
        error "no register or memory found"
      }
      set cells [dict get $sequential $owner]
      time_group inside $owner $figure $delay [list -from $cells -to $cells] $report_file
    } message]} {
      fail "inside $owner, $figure: $message"
      add_row inside $owner $figure {} 0 error
    }
  }
}
puts "flat timing: design and partitions timed, [elapsed] s"

# PORT PATHS
# Every port budget counts from the mean clock arrival at the port registers, as sign-off times it,
# and fft_align_o is timed like every other output. The chip shares no clock path with the block
# below clk_i, so each side's port paths are timed again with no common-path credit, where the 5%
# derates apply to the whole latency from clk_i. Both figures must be positive.
set port_sides {
  west inputs  -from {fft_bins_i* fft_valid_i}
  west outputs -to   {fft_align_o*}
  east inputs  -from {cr_status_i*}
  east outputs -to   {cr_data_o* cr_valid_o}
}
foreach {delay figure} $checks {
  set report_file $out_dir/ports_$figure.rpt
  close [open $report_file w]
  foreach credit {1 0} {
    set ::sta_crpr_enabled $credit
    set label [expr {$credit ? "with common-path credit" : "no credit below clk_i"}]
    foreach {side direction option patterns} $port_sides {
      if {[catch {
        set ports [get_ports -quiet $patterns]
        if {![llength $ports]} {
          error "no port matches $patterns"
        }
        time_group ports "$side $direction, $label" $figure $delay [list $option $ports] $report_file
      } message]} {
        fail "ports, $side $direction, $label, $figure: $message"
        add_row ports "$side $direction, $label" $figure {} 0 error
      }
    }
  }
  set ::sta_crpr_enabled 1
}
puts "flat timing: port paths timed, [elapsed] s"

finish
