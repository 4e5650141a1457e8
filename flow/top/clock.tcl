# CLOCK PLAN
# The stations and the commit sequencer get a tree from the builder. The partitions' clock pins stay
# off it, because each partition has its own tree and its registers see the arrival at its pin plus
# the insertion delay of its view. So do the registers at the west and east ports, which the builder
# would clock last. Every partition pin and each port side gets a branch of its own from the clock
# port, and the builder's tree gets a chain at its root, all sized so that the registers of every
# level meet at the same mean arrival at the slow corner. ring_clk_i gets its own small tree.
# CLOCK WIRE ESTIMATE
# The tree is built and balanced on the figures that extraction gives the top's routed clock wires,
# 20 ohm and 0.09 fF a micron (top-final-1), not on the M5 estimate's 0.17 fF.
set_wire_rc -clock -resistance 0.0193 -capacitance 0.09
estimate_parasitics -placement

set partition_clocks {}
set port_net [[[ord::get_db_block] findBTerm clk_i] getNet]
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_clocks [list $iterm [$port_net getName]]
    $iterm disconnect
  }
}
puts "clock: [llength $partition_clocks] partition clock pins detached"

# PORT REGISTERS
# The registers at the west and east ports are the sinks farthest from the clock port, and the builder
# would clock them last. Their clock sinks leave the builder's tree like the partitions' pins and get a
# local tree and a branch of their own. A sink is a register's clock pin, or the clock gate in front of it.
proc port_registers {} {
  set cells {}
  set inputs [get_ports {fft_bins_i* fft_valid_i cr_status_i*}]
  set outputs [get_ports {fft_align_o* cr_data_o* cr_valid_o}]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
    lappend cells [get_cells -of_objects [get_property $path endpoint]]
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
    lappend cells [get_cells -of_objects [get_property $path startpoint]]
  }
  return $cells
}

proc port_register_sinks {port_net side_width} {
  lassign [ord::get_core_area] core_left core_bottom core_right core_top
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set sinks {}
  foreach cell [port_registers] {
    set inst [sta::sta_to_db_inst $cell]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    if {[$clock getNet] ne $port_net} {
      set gate ""
      foreach iterm [[$clock getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          set gate [$iterm getInst]
        }
      }
      if {$gate eq "" || [[$gate findITerm CLK] getNet] ne $port_net} continue
      set clock [$gate findITerm CLK]
    }
    lassign [$clock getAvgXY] found x y
    set x [expr {double($x) / $unit}]
    if {$x < $core_left + $side_width} {
      dict set sinks west [$clock getInst] $clock
    } elseif {$x > $core_right - $side_width} {
      dict set sinks east [$clock getInst] $clock
    }
  }
  return $sinks
}

# The clock gates are split first, so that no gate in front of a port register drives more than 20.
source $::env(FLOW_DIR)/lib/clock_gates.tcl
split_clock_gates 20
set port_groups {}
# A port gate drives its registers without a tree of its own, since the builder never sees it, and an
# ICGx1 on 20 registers is over sign-off's 60 ps of clock pin slew at TT, so these gates are ICGx4.
# They are swapped once their clusters are built (below).
dict for {side members} [port_register_sinks $port_net 80.0] {
  set iterms [dict values $members]
  foreach iterm $iterms {
    $iterm disconnect
  }
  dict set port_groups $side $iterms
  puts "clock: [llength $iterms] port register sinks on the $side side detached"
}

# STATION TREE
# The stations lie along the whole row, up to 320 um from the port. Clock gates with more than 20
# registers are split by location as in the estimator, and the root buffer is a BUFx24 with repeaters
# every 100 um. Sink clusters of at most 30 um and 12 sinks keep each leaf local, since a leaf across
# the row is over sign-off's clock pin slew. The slew repair ahead of the tree buffers every signal
# wire over the top's longest (flow/top/route.tcl).
estimate_parasitics -placement
repair_design -max_wire_length $top_max_wire_length
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L \
  -distance_between_buffers 100 -sink_clustering_enable -sink_clustering_max_diameter 30 \
  -sink_clustering_size 12 -repair_clock_nets
# The builder can still leave a leaf of 100 um and more, whose far clock pins are then over sign-off's
# 60 ps of slew at TT. Leaves wider than 40 um are split by location.
split_long_leaves 40.0

# split_long_leaves takes only nets with register clock pins. A leaf of the builder's whose net drives
# only clock gates and dummy loads, and is wider than 40 um, is split by location the same way, since a
# long wire ahead of a station's gate delays that station against the registers that feed it.
proc split_gate_leaves {max_span_um} {
  set block [ord::get_db_block]
  set limit [expr {round($max_span_um * [$block getDbUnitsPerMicron])}]
  set split 0
  set copies 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    set gates 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      if {[string match ICG* [[$sink getMaster] getName]]} {
        incr gates
      } elseif {![string match clkload* [$sink getName]]} {
        set gates 0
        break
      }
      lappend sinks [sink_location $iterm]
    }
    if {!$gates} continue
    set groups [bisect_sinks $sinks inf $limit]
    if {[llength $groups] < 2} continue
    incr copies [place_copies $inst $groups A Y gate]
    incr split
  }
  global_connect
  puts "clock: $split gate leaves wider than $max_span_um um split into $copies more copies"
}
split_gate_leaves 40.0

# LONG WIRES AFTER THE SPLITS
# Both splits place each copy at its sinks' centre but leave it on its buffer's input net, so where the
# builder had hung registers along a repeated net, a copy's input net can run across the row. Every
# clock net is repeated again at most 100 um apart, the builder's buffer distance.
repair_clock_nets -max_wire_length 100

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

# The branches are balanced on legal locations, since the chains' buffers are placed where they are
# planned, often on other cells.
proc refresh_timing {} {
  detailed_placement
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

# A branch runs in the channels: from the port straight down to the channel between the lanes and
# the estimator, along it, and then to its loads, so that no repeater lands inside a partition for
# legalisation to move away. A buffer that lies more than 2 um inside a partition stops the flow (the
# one nearest the loads stands at the partition's pin).
proc branch_path {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  if {$x0 == $x1 && $y0 == $y1} {
    return [list $from]
  }
  if {$y1 < $::channel_y} {
    return [list $from [list $x0 $::channel_y] [list $x1 $::channel_y] $to]
  }
  return [list $from [list $x0 $y1] $to]
}

proc path_length {points} {
  set length 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] xa ya
    lassign [lindex $points $i] xb yb
    set length [expr {$length + abs($xb - $xa) + abs($yb - $ya)}]
  }
  return $length
}

# The point at a distance along the path from its start.
proc path_point {points distance} {
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] xa ya
    lassign [lindex $points $i] xb yb
    set leg [expr {abs($xb - $xa) + abs($yb - $ya)}]
    if {$distance <= $leg || $i == [llength $points] - 1} {
      set fraction [expr {$leg > 0 ? min(1.0, $distance / $leg) : 0.0}]
      return [list [expr {$xa + ($xb - $xa) * $fraction}] [expr {$ya + ($yb - $ya) * $fraction}]]
    }
    set distance [expr {$distance - $leg}]
  }
  return [lindex $points end]
}

proc inside_partition {location} {
  lassign $location x y
  foreach box $::partition_boxes {
    lassign $box left bottom right top
    if {$x > $left + 2.0 && $x < $right - 2.0 && $y > $bottom + 2.0 && $y < $top - 2.0} {
      return 1
    }
  }
  return 0
}

proc insert_chain {net_name loads count from to prefix {cell BUFx4_ASAP7_75t_L}} {
  set points [branch_path $from $to]
  set length [path_length $points]
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {$count > 1 ? double($index) / ($count - 1) : 0.0}]
    set location [path_point $points [expr {(1.0 - $fraction) * $length}]]
    if {[inside_partition $location]} {
      error "clock: ${prefix}'s buffer at [format {%.1f %.1f} {*}$location] lies inside a partition"
    }
    set name ${prefix}_[llength [lindex [array get ::chains $prefix] 1]]
    insert_buffer -buffer_cell $cell -net [get_nets $net_name] -load_pins [get_pins $loads] \
      -location $location -buffer_name $name -net_name ${name}_net
    set buffer [pin_driver [lindex $loads 0]]
    lappend ::chains($prefix) $buffer
    set loads [list $buffer/A]
  }
}

# The branch's arrival is taken at the output of the buffer that drives the pin, since at the pin
# itself the timing view adds its own clock tree path.
proc branch_arrival {branch corner} {
  return [pin_arrival [lindex $::chains([dict get $branch prefix]) 0]/Y $corner]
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
# The partitions' outlines, and the channel between the lanes' top edge and the estimator's bottom edge.
set partition_boxes {}
set lanes_top 0.0
set estimator_bottom 1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend partition_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $unit}}]
  if {[dict get $partitions [[$inst getMaster] getName]] eq "lane"} {
    set lanes_top [expr {max($lanes_top, [$box yMax] / double($unit))}]
  } else {
    set estimator_bottom [expr {min($estimator_bottom, [$box yMin] / double($unit))}]
  }
}
set channel_y [expr {($lanes_top + $estimator_bottom) / 2.0}]
puts [format "clock: branches run down from the port to the channel at y = %.1f um" $channel_y]
set tree_loads {}
foreach iterm [$port_net getITerms] {
  lappend tree_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

puts "clock: the builder's tree hangs on [join $tree_loads {, }]"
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

# Each port register group gets clusters of at most 16 sinks, each behind a BUFx12 at its centre, and
# a BUFx16f at the group's centre that a branch from the port drives.
proc place_buffer {master_name name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set unit [$block getDbUnitsPerMicron]
dict for {side iterms} $port_groups {
  set root_net [odb::dbNet_create $block clknet_port_$side]
  $root_net setSigType CLOCK
  set groups [bisect_sinks [lmap iterm $iterms {sink_location $iterm}] 16]
  set index 0
  set centres {}
  foreach group $groups {
    lassign [group_centre $group] x y
    lappend centres [list $x $y]
    set buffer [place_buffer BUFx12_ASAP7_75t_L clkbuf_port_${side}_$index $x $y]
    set net [odb::dbNet_create $block clknet_port_${side}_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    foreach sink $group {
      [lindex $sink 2] connect $net
    }
    incr index
  }
  lassign [group_centre [lmap centre $centres {concat $centre NULL}]] x y
  set root [place_buffer BUFx16f_ASAP7_75t_L clkbuf_port_${side} $x $y]
  [$root findITerm Y] connect $root_net
  [$root findITerm A] connect $port_net
  puts "clock: $side port registers on $index clusters"
  set prefix clkbuf_branch_port_$side
  set distance [expr {abs($x / double($unit) - [lindex $port_location 0]) + abs($y / double($unit) - [lindex $port_location 1])}]
  estimate_parasitics -placement
  insert_chain $port_net_name [list clkbuf_port_${side}/A] [expr {max(2, int(ceil($distance / 80.0)))}] \
    $port_location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] $prefix BUFx12_ASAP7_75t_L
  dict set branches clkbuf_port_${side}/A [dict create prefix $prefix master "" insertion 0.0 \
    registers [lmap iterm $iterms {[$iterm getInst] getName}]]
}
set port_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set port_gates {}
dict for {side iterms} $port_groups {
  foreach iterm $iterms {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend port_gates [$iterm getInst]
    }
  }
}
foreach gate $port_gates {
  $gate swapMaster $port_gate_master
}
puts "clock: [llength $port_gates] port register gates are ICGx4"
global_connect
refresh_timing

# A group's insertion is measured: the mean arrival of the registers behind its sinks, less the arrival
# at its root.
proc group_insertion {branch corner} {
  set members [dict get $branch registers]
  lassign [::clock_arrival::measure core_clk] name pins means
  set total 0.0
  set count 0
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set driver ""
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[$inst getName] in $members || ($driver ne "" && [$driver getName] in $members)} {
      set total [expr {$total + [sta::time_sta_ui [dict get $corners $corner]]}]
      incr count
    }
  }
  if {!$count} {
    error "clock: no registers behind [dict get $branch prefix]"
  }
  return [expr {$total / $count - [branch_arrival $branch $corner]}]
}

dict for {pin branch} $branches {
  if {[dict get $branch master] eq ""} {
    dict set branches $pin insertion [group_insertion $branch $corner]
  }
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
# Each branch gets the buffers that its remaining difference calls for, in three rounds, and gives back
# balance buffers where it came out late. The port registers count into the stations' mean, so their
# branches move it: the mean is taken again each round. A balance buffer's delay is measured on each
# branch after the round that added it, since the root chain's step is its effect on the mean, which
# the port registers dilute. The routed ECO centres the port registers on their extracted mean
# (flow/top/eco.tcl).
# The balance buffer next to the port leaves its chain: the next buffer takes the port net again.
proc remove_chain_head {prefix port_net} {
  set head [[ord::get_db_block] findInst [lindex $::chains($prefix) end]]
  set net [[$head findITerm Y] getNet]
  set next [[ord::get_db_block] findInst [lindex $::chains($prefix) end-1]]
  [$next findITerm A] connect $port_net
  odb::dbInst_destroy $head
  odb::dbNet_destroy $net
  set ::chains($prefix) [lrange $::chains($prefix) 0 end-1]
}

set chain_floor {}
set branch_step {}
dict for {pin branch} $branches {
  set prefix [dict get $branch prefix]
  dict set chain_floor $prefix [llength $::chains($prefix)]
  dict set branch_step $prefix $step
}
for {set round 0} {$round < 3} {incr round} {
  set stations [mean_clock_arrival core_clk $corner]
  set changed {}
  dict for {pin branch} $branches {
    set prefix [dict get $branch prefix]
    set before [branch_arrival $branch $corner]
    set short [expr {$stations - [dict get $branch insertion] - $before}]
    set count [expr {int(round($short / [dict get $branch_step $prefix]))}]
    if {$count > 0} {
      set head [lindex $::chains($prefix) end]/A
      insert_chain $port_net_name [list $head] $count $port_location $port_location $prefix
      dict set changed $pin [list $before $count]
    } elseif {$count < 0} {
      set removed 0
      while {$removed < -$count && [llength $::chains($prefix)] > [dict get $chain_floor $prefix]} {
        remove_chain_head $prefix $port_net
        incr removed
      }
      if {$removed} {
        dict set changed $pin [list $before -$removed]
      }
    }
  }
  refresh_timing
  dict for {pin change} $changed {
    lassign $change before count
    set branch [dict get $branches $pin]
    set measured [expr {([branch_arrival $branch $corner] - $before) / $count}]
    if {$measured > 5.0} {
      dict set branch_step [dict get $branch prefix] $measured
    }
    puts [format "clock: round %d, %s %+d balance buffers, %.1f ps each" $round $pin $count $measured]
  }
}

# BALANCE
set handle [open $report_dir/4_cts_partitions.txt w]
foreach corner [dict keys $corner_process] {
  set stations [mean_clock_arrival core_clk $corner]
  puts $handle [format "%s: stations' mean arrival %.1f ps" $corner $stations]
  dict for {pin branch} $branches {
    set master [dict get $branch master]
    set arrival [branch_arrival $branch $corner]
    if {$master eq ""} {
      set inside [group_insertion $branch $corner]
    } else {
      set inside [view_insertion_delay [file dirname $build_dir]/[dict get $partitions $master]/abstract/${master}_$corner.lib]
    }
    puts $handle [format "  %-22s pin %6.1f + inside %6.1f = %6.1f ps, %+6.1f ps from the stations" $pin $arrival \
      $inside [expr {$arrival + $inside}] [expr {$arrival + $inside - $stations}]]
  }
}
close $handle
puts [exec cat $report_dir/4_cts_partitions.txt]
