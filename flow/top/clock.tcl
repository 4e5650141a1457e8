# CLOCK PLAN
# The stations and the commit sequencer get a tree from the builder. The partitions' clock pins stay
# off it, because each partition has its own tree and its registers see the arrival at its pin plus
# the insertion delay of its view. Every partition pin gets a branch of its own from the clock port,
# and the builder's tree gets a chain at its root, both sized so that the registers of every level
# meet at the same mean arrival at the slow corner. ring_clk_i gets its own small tree for the ring node.
set partition_clocks {}
set port_net [[[ord::get_db_block] findBTerm clk_i] getNet]
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_clocks [list $iterm [$port_net getName]]
    $iterm disconnect
  }
}
puts "clock: [llength $partition_clocks] partition clock pins detached"

# STATION TREE
# The stations lie along the whole row, up to 320 um from the port. Clock gates with more than 20
# registers are split by location as in the estimator, and the root buffer is a BUFx24 with repeaters
# every 100 um. Registers then spread over 76 ps (p5 to p95) at the slow corner instead of 79 ps, and
# the earliest sat 83 ps nearer the mean (top-cts-1).
source $::env(FLOW_DIR)/lib/clock_gates.tcl
split_clock_gates 20
estimate_parasitics -placement
repair_design
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L \
  -distance_between_buffers 100 -sink_clustering_enable -repair_clock_nets

# A view's insertion delay is the midpoint of its shortest and longest clock tree path at the rising edge.
proc view_insertion_delay {lib_file} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE;[^\}]*cell_rise\(scalar\) .\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "clock: no $type rise arc in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Timing is brought up to date first, since the netlist changes between calls.
proc pin_arrival {pin corner} {
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise 1]
  if {![dict exists $arrival core_clk $corner]} {
    error "clock: no rising core_clk arrival at $pin at the $corner corner ($arrival)"
  }
  return [sta::time_sta_ui [dict get $arrival core_clk $corner]]
}

proc refresh_timing {} {
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_constraints
}

proc location_um {iterm} {
  lassign [$iterm getAvgXY] found x y
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}

# A chain of buffers goes in ahead of the given loads of a net. Its buffers are spread evenly from
# the first location to the second, the first one nearest the loads. The tool may extend the names
# given, so each new buffer is found as the driver of the loads, and the chain's list keeps them in
# order from the loads to the port.
proc pin_driver {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  return [get_full_name [get_cells -of_objects $driver]]
}

proc insert_chain {net_name loads count from to prefix {cell BUFx4_ASAP7_75t_L}} {
  lassign $from x0 y0
  lassign $to x1 y1
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {$count > 1 ? double($index) / ($count - 1) : 0.0}]
    set location [list [expr {$x1 + ($x0 - $x1) * $fraction}] [expr {$y1 + ($y0 - $y1) * $fraction}]]
    set name ${prefix}_[llength [lindex [array get ::chains $prefix] 1]]
    insert_buffer -buffer_cell $cell -net [get_nets $net_name] -load_pins [get_pins $loads] \
      -location $location -buffer_name $name -net_name ${name}_net
    set buffer [pin_driver [lindex $loads 0]]
    lappend ::chains($prefix) $buffer
    set loads [list $buffer/A]
  }
}

# BRANCHES
# Each partition pin joins the port again through a branch of BUFx12 repeaters, one every 80 um at most
# from the port to the pin. Delay for balance is added later as BUFx4 stages next to the port. The
# builder's tree keeps the port's other loads.
set block [ord::get_db_block]
set port [$block findBTerm clk_i]
set port_net [$port getNet]
set port_net_name [$port_net getName]
set port_box [[lindex [$port getBPins] 0] getBBox]
set unit [$block getDbUnitsPerMicron]
set port_location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $unit}] \
  [expr {[$port_box yMin] / double($unit) - 2.0}]]
set tree_loads {}
foreach iterm [$port_net getITerms] {
  lappend tree_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

set corner slow
set branches {}
foreach item $partition_clocks {
  set iterm [lindex $item 0]
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [$inst getName]/[[$iterm getMTerm] getName]
  set view [file dirname $build_dir]/[dict get $partitions $master]/abstract/${master}_$corner.lib
  $iterm connect $port_net
  lassign [location_um $iterm] x y
  set distance [expr {abs($x - [lindex $port_location 0]) + abs($y - [lindex $port_location 1])}]
  set prefix clkbuf_branch_[string map {. _} [$inst getName]]
  insert_chain $port_net_name [list $pin] [expr {max(2, int(ceil($distance / 80.0)))}] $port_location \
    [list $x $y] $prefix BUFx12_ASAP7_75t_L
  dict set branches $pin [dict create prefix $prefix master $master insertion [view_insertion_delay $view]]
}
refresh_timing

# The branch's arrival is taken at the output of the buffer that drives the pin, since at the pin
# itself the timing view adds its own clock tree path.
proc branch_arrival {branch corner} {
  return [pin_arrival [lindex $::chains([dict get $branch prefix]) 0]/Y $corner]
}

# ROOT CHAIN
# The registers of the slowest partition set the common arrival, and the builder's tree is delayed
# to it by a chain of buffers at the port. A second round corrects the first from the delay that a
# chain buffer turned out to have.
set latest 0.0
dict for {pin branch} $branches {
  set latest [expr {max($latest, [branch_arrival $branch $corner] + [dict get $branch insertion])}]
}
set step 24.0
for {set round 0} {$round < 2} {incr round} {
  set stations [mean_clock_arrival core_clk $corner]
  set share [expr {$round == 0 ? 0.8 : 1.0}]
  set count [expr {int(round($share * ($latest - $stations) / $step))}]
  puts [format "clock: stations at %.1f ps, partitions' registers up to %.1f ps, %d root buffers of %.1f ps" \
    $stations $latest $count $step]
  if {$count <= 0} {
    break
  }
  set loads [expr {[info exists ::chains(clkbuf_root)] ? [list [lindex $::chains(clkbuf_root) end]/A] : $tree_loads}]
  insert_chain $port_net_name $loads $count $port_location $port_location clkbuf_root
  refresh_timing
  set step [expr {max(5.0, ([mean_clock_arrival core_clk $corner] - $stations) / $count)}]
}

# BRANCH CHAINS
# Each branch gets the buffers that its remaining difference calls for, in two rounds.
set stations [mean_clock_arrival core_clk $corner]
for {set round 0} {$round < 2} {incr round} {
  dict for {pin branch} $branches {
    set short [expr {$stations - [dict get $branch insertion] - [branch_arrival $branch $corner]}]
    set count [expr {int(round($short / $step))}]
    if {$count > 0} {
      set head [lindex $::chains([dict get $branch prefix]) end]/A
      insert_chain $port_net_name [list $head] $count $port_location $port_location [dict get $branch prefix]
    }
  }
  refresh_timing
}

# BALANCE
set handle [open $report_dir/4_cts_partitions.txt w]
foreach corner [dict keys $corner_process] {
  set stations [mean_clock_arrival core_clk $corner]
  puts $handle [format "%s: stations' mean arrival %.1f ps" $corner $stations]
  dict for {pin branch} $branches {
    set master [dict get $branch master]
    set view [file dirname $build_dir]/[dict get $partitions $master]/abstract/${master}_$corner.lib
    set arrival [branch_arrival $branch $corner]
    set inside [view_insertion_delay $view]
    puts $handle [format "  %-22s pin %6.1f + view %6.1f = %6.1f ps, %+6.1f ps from the stations" $pin $arrival \
      $inside [expr {$arrival + $inside}] [expr {$arrival + $inside - $stations}]]
  }
}
close $handle
puts [exec cat $report_dir/4_cts_partitions.txt]
