source $::env(FLOW_DIR)/lib/session.tcl

# SESSION
# One corner a session: setup at the slow corner, hold at the fast one, on sign-off's extraction of
# that corner.
set corner $::env(CHECK_CORNER)
set process [dict get {slow SS fast FF} $corner]
set delay_type [dict get {slow max fast min} $corner]
foreach lib [corner_libs $process] {
  read_liberty $lib
}
foreach name $macro_masters {
  read_liberty [macro_lib $name]
}
foreach {name lib} [partition_views $corner] {
  read_liberty $lib
}
read_db $build_dir/6_final.odb

# The parasitics go in first, so that the port budgets count from the register nearest the mean
# arrival on the extracted clock tree.
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
read_constraints

# ENDPOINTS OF THE SCAN ENABLE
# The scan enable's tree is buffers and inverters. Every pin past them must be timed from the scan
# enable's input delay against its own clock, with no slack below 0.
set endpoints {}
set nets [list [[[ord::get_db_block] findBTerm scan_en_i] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } else {
      # The database escapes the brackets of bus bits, and the timer's names do not.
      dict set endpoints [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName] 1
    }
  }
}
if {![dict size $endpoints]} {
  error "scan enable: scan_en_i reaches no endpoint"
}

set timed {}
set failures {}
set worst {}
foreach path [find_timing_paths -from [get_ports scan_en_i] -path_delay $delay_type \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  set slack [get_property $path slack]
  if {$launch eq "" || $capture eq "" || [get_name $launch] ne [get_name $capture]} {
    lappend failures "$endpoint: launched by [get_name $launch], captured by [get_name $capture]"
    continue
  }
  set clock [get_name $capture]
  dict set timed $endpoint 1
  if {$slack < 0} {
    lappend failures [format "%s: %s slack %.1f ps against %s" $endpoint $delay_type $slack $clock]
  }
  if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
    dict set worst $clock [list $slack $endpoint]
  }
}

set untimed {}
foreach endpoint [dict keys $endpoints] {
  if {![dict exists $timed $endpoint]} {
    lappend untimed $endpoint
  }
}

# RESULT
puts "scan enable, $corner corner, $delay_type paths: [dict size $endpoints] endpoints, [dict size $timed] timed"
dict for {clock entry} $worst {
  puts [format "scan enable: worst %s slack against %s %.1f ps at %s" $delay_type $clock {*}$entry]
}
foreach line [lrange $failures 0 19] {
  puts "scan enable: fail $line"
}
foreach endpoint [lrange $untimed 0 19] {
  puts "scan enable: fail $endpoint is not timed from scan_en_i"
}
if {[llength $failures] || [llength $untimed]} {
  puts "SCAN ENABLE FAIL: [llength $failures] failing and [llength $untimed] untimed endpoints"
  exit 1
}
puts "SCAN ENABLE PASS"
