# MEMORY CLOCKS
set memory_clocks [detach_memory_clocks]

# CLOCK GATES
# The averager's and the receiver's gates each drive up to 530 registers spread over the memory
# channels. Split into copies of at most 40 registers each, they stand at the leaves of the register
# tree and need no balancing chains of their own (estimator-cts-2). Their enables then fan out to the
# copies, which repair buffers.
source $::env(FLOW_DIR)/lib/clock_gates.tcl

# CLOCK GATES BY CHANNEL
# The memories stand 84 um tall on the north edge and block M1 to M4 over them, so a net between two
# channels can cross only in the band below them. Split by halves alone, one gate copy served
# registers in two channels, and its nets ran around the memories (a 57 um net on 227 um of route,
# estimator-grt-6). The registers of each gate are first grouped by the channel, or the band, they
# stand in, and each group is then halved as before.
proc memory_columns {} {
  set columns {}
  set bottom ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend columns [$box xMin]
    if {$bottom eq "" || [$box yMin] < $bottom} {
      set bottom [$box yMin]
    }
  }
  return [list $columns $bottom]
}

proc sinks_by_region {sinks} {
  lassign $::memory_columns columns bottom
  set regions {}
  foreach sink $sinks {
    lassign $sink x y
    if {$bottom eq "" || $y < $bottom} {
      dict lappend regions band $sink
      continue
    }
    set index 0
    foreach column $columns {
      if {$x >= $column} {
        incr index
      }
    }
    dict lappend regions channel_$index $sink
  }
  return $regions
}

set ::memory_columns [memory_columns]
rename bisect_sinks bisect_sinks_in_region
proc bisect_sinks {sinks max_sinks {max_span inf}} {
  set groups {}
  foreach {region members} [sinks_by_region $sinks] {
    lappend groups {*}[bisect_sinks_in_region $members $max_sinks $max_span]
  }
  return $groups
}

split_clock_gates 40
estimate_parasitics -placement
repair_design

# REGION TREE
# A tree net that leaves a channel can only run around the memories through the band, and the
# builder's estimate misses that detour: its one tree was 33 ps from slot counter to store entries
# at this stage and 127 ps apart at global route (estimator-grt-9). The register tree is therefore
# built region by region, so that no tree net crosses a memory. Every channel and the open area east
# of the memories is a region, and so is the section of the band below each of them. Each region gets
# a root buffer at the band's edge below it, and the builder builds a tree under each root over that
# region's sinks only. A trunk of repeaters along the band joins the roots to clk_i, and each root gets
# a chain of buffers that brings its registers' mean arrival to the latest region's at the slow corner.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
lassign [ord::get_core_area] core_left core_bottom core_right core_top
set band_top [expr {[lindex $::memory_columns 1] / double($unit)}]

# Region spans above the band, from the memories' edges, west to east.
proc region_spans {core_left core_right} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($unit)}] [expr {[$box xMax] / double($unit)}]]
    }
  }
  set boxes [lsort -real -index 0 $boxes]
  set spans {}
  set west $core_left
  set index 0
  foreach box [concat $boxes [list [list $core_right $core_right]]] {
    lassign $box east next
    if {$east - $west > 2.0} {
      dict set spans channel_$index [list $west $east]
    }
    set west [expr {max($west, $next)}]
    incr index
  }
  return $spans
}

set spans [region_spans $core_left $core_right]
set trunk_y [expr {($core_bottom + $band_top) / 2.0}]
set columns {}
dict for {channel span} $spans {
  lassign $span west east
  dict set columns $channel [expr {($west + $east) / 2.0}]
}
puts "clock: region columns [dict map {channel x} $columns {format %.1f $x}]"

# Band sinks belong to the column nearest in x.
proc sink_region {x y} {
  global columns band_top
  set nearest ""
  dict for {channel column} $columns {
    if {$nearest eq "" || abs($x - $column) < abs($x - [dict get $columns $nearest])} {
      set nearest $channel
    }
  }
  if {$y < $band_top} {
    return [string map {channel band} $nearest]
  }
  set found ""
  dict for {channel column} $columns {
    lassign [dict get $::spans $channel] west east
    if {$x >= $west - 1.0 && $x <= $east + 1.0} {
      set found $channel
    }
  }
  return [expr {$found eq "" ? $nearest : $found}]
}

proc place_buffer {master_name name x y} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Sinks of clk_i by region
set port_net [[$block findBTerm clk_i] getNet]
set region_sinks {}
foreach iterm [$port_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  dict lappend region_sinks [sink_region [expr {$x / double($unit)}] [expr {$y / double($unit)}]] $iterm
  $iterm disconnect
}

# Region roots
set ::region_roots {}
dict for {channel column} $columns {
  set band [string map {channel band} $channel]
  foreach {region y} [list $channel [expr {$band_top - 2.0}] $band [expr {$trunk_y + 2.0}]] {
    if {![dict exists $region_sinks $region]} continue
    set root [place_buffer BUFx16f_ASAP7_75t_L clkbuf_region_$region $column $y]
    [$root findITerm A] connect $port_net
    set net [clock_net clknet_region_$region]
    [$root findITerm Y] connect $net
    foreach iterm [dict get $region_sinks $region] {
      $iterm connect $net
    }
    dict set ::region_roots [$root getName] $region
    puts [format "clock: region %s, %d sinks, root at (%.1f, %.1f)" $region \
      [llength [dict get $region_sinks $region]] $column $y]
  }
}
global_connect

# Subtrees
# The builder follows buffers and clock gates from clk_i and builds a tree on every net that has
# sinks, so each region's net gets a tree over that region's sinks alone, balanced against the gated
# branches in it. Given its roots by name instead, it built no tree behind the gates, and a second call
# in one session stopped in its characterisation (CTS-0065).
# Sink clusters of at most 12 um stay inside one channel (the channels are about 19 um wide).
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -sink_clustering_enable \
  -sink_clustering_max_diameter 12 -repair_clock_nets

# The builder also builds a tree over the region roots, from the west edge, which the trunk replaces.
# With the trunk in place before it ran, the builder built trees on the trunk's nets and balanced the
# regions with up to 12 delay buffers in a row, and the registers' mean arrival at the slow corner
# was 551 ps against 360 ps for one tree (estimator-tree-1).
set upper {}
set upper_nets {}
set pending [list $port_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $::region_roots [$inst getName]]} continue
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      error "clock: [$inst getName] ([[$inst getMaster] getName]) stands between clk_i and the region roots"
    }
    lappend upper $inst
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend upper_nets $output
      lappend pending $output
    }
  }
}
puts "clock: [llength $upper] buffers of the builder's tree above the region roots removed"
foreach inst $upper {
  odb::dbInst_destroy $inst
}
foreach net $upper_nets {
  odb::dbNet_destroy $net
}

# Trunk
# The trunk runs from clk_i along the band to the middle between the outer columns and branches
# there to the west and to the east, with a repeater at each column that drives that column's roots
# and the next repeater outwards. The outer columns then lie the same length of trunk from clk_i, and
# so do the inner ones. With a trunk that reached each column in turn from the west, the registers'
# arrival grew from the tree stage to global route by 35 ps at the west end of the band and by 66 ps
# in the east area (estimator-tree-1).
proc trunk_repeater {name x y input} {
  set repeater [place_buffer BUFx16f_ASAP7_75t_L clkbuf_trunk_$name $x $y]
  [$repeater findITerm A] connect $input
  set output [clock_net clknet_trunk_$name]
  [$repeater findITerm Y] connect $output
  return $output
}

set middle [expr {([lindex [dict values $columns] 0] + [lindex [dict values $columns] end]) / 2.0}]
set feeds [expr {max(1, int(ceil($middle / 60.0)))}]
set upstream $port_net
for {set index 1} {$index <= $feeds} {incr index} {
  set upstream [trunk_repeater feed_$index [expr {$middle * $index / $feeds}] $trunk_y $upstream]
}
set centre $upstream
foreach side {west east} {
  set upstream $centre
  set order [expr {$side eq "west" ? [lreverse [dict keys $columns]] : [dict keys $columns]}]
  foreach channel $order {
    set column [dict get $columns $channel]
    if {($side eq "west") != ($column < $middle)} continue
    set upstream [trunk_repeater $channel [expr {$column - 4.0}] $trunk_y $upstream]
    foreach region [list $channel [string map {channel band} $channel]] {
      if {[dict exists $region_sinks $region]} {
        set input [[$block findInst clkbuf_region_$region] findITerm A]
        $input disconnect
        $input connect $upstream
      }
    }
  }
}
global_connect

# The builder hung lambda[4] and five more registers on a net of the tree's second level, 72 um wide,
# whose clock pins had 134 ps of slew at TT against sign-off's 60 ps (estimator_full_2). Register
# clock nets wider than 40 um are split by location.
split_long_leaves 40.0

# MEMORY CLOCK ATTACHMENT
# Each memory's buffer hangs on a net of its own channel's subtree that no gate drives, so that the
# memory is clocked a little before the flops that write it, which covers most of its 50 ps hold time.
# The net is the latest one that leads the channel's mean register arrival by at least the lead given,
# at the slow corner. Two levels above the nearest leaf, as in the builder's tree, does not work here:
# two of the channels hold only gates and no leaf, and on the region root the memories were clocked
# 230 ps before their writers at global route (estimator-tree-1).
proc ungated_nets {root} {
  set nets {}
  set pending [list [[[ord::get_db_block] findInst $root] findITerm Y]]
  while {[llength $pending]} {
    set pending [lassign $pending output]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    lappend nets [list $net $output]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
      lappend pending [$inst findITerm Y]
    }
  }
  return $nets
}

proc pin_arrival {pin corner} {
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise 1]
  if {![dict exists $arrival core_clk $corner]} {
    error "clock: no rising core_clk arrival at $pin at the $corner corner ($arrival)"
  }
  return [sta::time_sta_ui [dict get $arrival core_clk $corner]]
}

proc attach_memories_by_region {detached lead buffer corner} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set means [region_means $corner]
  set pins_by_memory {}
  foreach item $detached {
    set iterm [lindex $item 0]
    dict lappend pins_by_memory [[$iterm getInst] getName] $iterm
  }

  # Nets are chosen before any buffer goes in, since timing is not valid again until the next estimate.
  set choices {}
  dict for {memory iterms} $pins_by_memory {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set region [sink_region [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
    set root [dict keys [dict filter $::region_roots value $region]]
    set limit [expr {[dict get $means $region] - $lead}]
    set best ""
    foreach candidate [ungated_nets $root] {
      lassign $candidate net output
      set arrival [pin_arrival [[$output getInst] getName]/[[$output getMTerm] getName] $corner]
      if {$best eq "" || ($arrival <= $limit && ($best_arrival > $limit || $arrival > $best_arrival))} {
        set best $net
        set best_arrival $arrival
      }
    }
    dict set choices $memory [list $best $best_arrival $region]
  }

  set index 0
  dict for {memory iterms} $pins_by_memory {
    lassign [dict get $choices $memory] net arrival region
    lassign [[lindex $iterms 0] getAvgXY] found x y
    foreach iterm $iterms {
      $iterm connect $net
    }

    # The buffer goes on the channel side of the pins, where detailed placement finds it a site.
    set box [[$block findInst $memory] getBBox]
    set side [expr {$x - [$box xMin] < [$box xMax] - $x ? -2.0 : 1.0}]
    set location [list [expr {double($x) / $unit + $side}] [expr {double($y) / $unit - 1.0}]]
    set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    # Pins connected in the database leave the parasitics stale, and the insertion then stops (EST-0104).
    estimate_parasitics -placement
    insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -load_pins $pins -location $location \
      -buffer_name clkbuf_memory_$index -net_name clknet_memory_$index
    puts [format "clock: %s on clknet_memory_%d, under %s at %.1f ps, %s registers' mean %.1f ps" $memory \
      $index [$net getName] $arrival $region [dict get $means $region]]
    incr index
  }
}

# REGION BALANCE
proc refresh_timing {} {
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_constraints
}

# A register's region is the root above it, through buffers, inverters and gates.
proc region_of_net {net} {
  if {[info exists ::net_region($net)]} {
    return $::net_region($net)
  }
  set region ""
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne ""} {
    if {[dict exists $::region_roots [$driver getName]]} {
      set region [dict get $::region_roots [$driver getName]]
    } else {
      foreach pin {A CLK} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set region [region_of_net [$input getNet]]
          break
        }
      }
    }
  }
  set ::net_region($net) $region
  return $region
}

proc region_means {corner} {
  array unset ::net_region
  lassign [::clock_arrival::measure core_clk] name pins means
  set totals {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set region [region_of_net [$iterm getNet]]
    if {$region eq ""} {
      error "clock: [get_full_name $pin] is under no region root"
    }
    dict lappend totals $region [sta::time_sta_ui [dict get $corners $corner]]
  }
  return [dict map {region values} $totals {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# A chain of BUFx4 goes in ahead of the region's root, or ahead of its chain so far, beside the root.
proc extend_chain {root count} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  lassign [[$block findInst $root] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set head [expr {[info exists ::chains($root)] ? [lindex $::chains($root) end] : $root}]
    set name ${root}_delay_[llength [lindex [array get ::chains $root] 1]]
    set net [get_nets -of_objects [get_pins $head/A]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins [get_pins $head/A] \
      -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit - 1.0}]] -buffer_name $name \
      -net_name ${name}_net
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $head/A]] -filter "direction == output"]
    lappend ::chains($root) [get_full_name [get_cells -of_objects $driver]]
  }
}

# The lead is 140 ps. At 60 ps the averager's memory g_store[1] was hung at 232 ps at the tree stage,
# 86 ps before its channel's mean, but at global route it was clocked at 507 ps, 78 ps after the gated
# leaf that captures its read data (429 ps), and that read path set the estimator's worst slack
# (-195.7 ps at global route, make_signoff_4). At 140 ps the memories hang on their channels' region
# roots: on the same placement global route read -93.4 ps, with hold at +4.3 ps and about 1,700
# fewer hold buffers on the memories' inputs (estimator-grt-17).
set corner slow
refresh_timing
attach_memories_by_region $memory_clocks 140.0 BUFx8_ASAP7_75t_L $corner
refresh_timing

# A BUFx4 stage beside a root adds about 24 ps at the slow corner (estimator-tree-1).
set step 24.0
for {set round 0} {$round < 3} {incr round} {
  set means [region_means $corner]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set added {}
  dict for {root region} $::region_roots {
    set count [expr {int(round(($latest - [dict get $means $region]) / $step))}]
    puts [format "clock: round %d, %s at %.1f ps, %.1f ps before the latest, %d buffers of %.1f ps" $round \
      $region [dict get $means $region] [expr {$latest - [dict get $means $region]}] $count $step]
    if {$count > 0} {
      extend_chain $root $count
      dict set added $region $count
    }
  }
  if {![dict size $added]} {
    break
  }
  refresh_timing

  # The step is taken again from what the chains just added.
  set moved 0.0
  set count 0
  set after [region_means $corner]
  dict for {region buffers} $added {
    set moved [expr {$moved + [dict get $after $region] - [dict get $means $region]}]
    incr count $buffers
  }
  set step [expr {max(5.0, $moved / $count)}]
}

# SLOT COUNTER LEAD
# The slot counter's seven registers launch the slot decode into the store entries of every slot,
# which stand behind the slot gates. The tree builder put the counter at the end of its region's
# ungated branch, behind six of its own delay buffers, and the store entries it feeds on gated
# branches that leave the region root ahead of them: at sign-off the counter was clocked at 479 ps and
# the entries of g_store[16] at 370 ps (late and early at SS), and that path missed setup by 37.6 ps on
# 130 endpoints (estimator_full_9). An earlier trial gave the counter a buffer of its own on a leaf of
# another region, and routing took the lead away (estimator-grt-13). Here each counter register moves,
# without a buffer, onto the latest net of its own branch, between its leaf and the region root, that
# leads its present arrival by the given lead at the slow corner, so its clock keeps the route it has.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc lead_registers {pattern lead corner} {
  set block [ord::get_db_block]
  set moves {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    set arrival [pin_arrival [$inst getName]/CLK $corner]
    set limit [expr {$arrival - $lead}]
    set net [$clock getNet]
    set chosen ""
    while {$chosen eq ""} {
      set output [clock_driver $net]
      if {$output eq "" || ![regexp {^BUF} [[[$output getInst] getMaster] getName]]} {
        error "clock: no net on [$inst getName]'s branch leads its $arrival ps by $lead ps"
      }
      set driver [$output getInst]
      set driver_arrival [pin_arrival [$driver getName]/Y $corner]
      if {$driver_arrival <= $limit} {
        set chosen $net
      } else {
        set net [[$driver findITerm A] getNet]
      }
    }
    lappend moves [list $inst $chosen $arrival $driver_arrival]
  }
  if {![llength $moves]} {
    error "clock: no register matches $pattern"
  }
  # Every register is moved once the nets are chosen, since timing is stale after the first move.
  foreach move $moves {
    lassign $move inst net arrival driver_arrival
    set clock [$inst findITerm CLK]
    set old [[$clock getNet] getName]
    $clock disconnect
    $clock connect $net
    puts [format "clock: %s from %s (%.1f ps) to %s (driver output at %.1f ps)" [$inst getName] $old \
      $arrival [$net getName] $driver_arrival]
  }
  return [llength $moves]
}

# The path needs 37.6 ps. From the tree stage to the final database the counter's clock grew by 29 ps
# and that of the entries behind g_slot_gate[4] by 34 ps (make_signoff_5's databases at SS), so a lead
# taken at the tree stage holds; 60 ps leaves room for the derates on the longer branch.
set moved [lead_registers {u_core.slot_q*} 60.0 $corner]
puts "figure: slot_counter_registers_moved $moved"
refresh_timing

# BALANCE REPORT
set handle [open $report_dir/4_cts_regions.txt w]
foreach corner [dict keys $corner_process] {
  set means [region_means $corner]
  dict for {root region} $::region_roots {
    set chain [expr {[info exists ::chains($root)] ? [llength $::chains($root)] : 0}]
    puts $handle [format "%s %-12s mean %6.1f ps, %2d delay buffers" $corner $region [dict get $means $region] $chain]
  }
}
close $handle
puts [exec cat $report_dir/4_cts_regions.txt]
