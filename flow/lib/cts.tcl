source $::env(FLOW_DIR)/lib/session.tcl

load_stage $build_dir/3_place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# MEMORY CLOCK PINS
# The tree builder gives memories a macro tree of their own, balanced apart from the flops that
# write and read them. Their clock pins therefore leave clk_i before the tree is built and join the
# register tree afterwards.
proc detach_memory_clocks {} {
  set detached {}
  foreach inst [block_instances] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend detached [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  puts "clock: [llength $detached] memory clock pins detached"
  return $detached
}

# A leaf buffer of the register tree drives flops and is reached from the clock port through
# buffers and inverters only, never through a clock gate.
proc register_leaves {port} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set flops 0
    foreach load [[$output getNet] getITerms] {
      if {[string match SDF* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
        incr flops
      }
    }
    if {$flops && [ungated_from $inst] eq $port} {
      lappend leaves $inst
    }
  }
  return $leaves
}

proc ungated_from {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || [$inst findITerm A] eq "NULL"} {
      return ""
    }
    set name [[$inst getMaster] getName]
    if {![string match BUF* $name] && ![string match INV* $name]} {
      return ""
    }
  }
  return ""
}

# Each memory gets a clock buffer beside its clock pins, driven from the register tree the given
# number of levels above its nearest leaf. Above the leaf, the memory is clocked a little before the
# flops that write it, which covers most of its 50 ps hold time without buffers at its inputs.
proc attach_memory_clocks {detached port levels buffer} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set leaves [register_leaves $port]
  if {![llength $leaves]} {
    error "clock: no leaf buffer of the register tree under $port"
  }

  set pins_by_memory {}
  foreach item $detached {
    set iterm [lindex $item 0]
    dict lappend pins_by_memory [[$iterm getInst] getName] $iterm
  }

  set index 0
  dict for {memory iterms} $pins_by_memory {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
      lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }

    set driver $best
    for {set level 0} {$level < $levels} {incr level} {
      set net [[$driver findITerm A] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
    }

    foreach iterm $iterms {
      $iterm connect $net
    }

    # The buffer goes on the channel side of the pins, where detailed placement finds it a site.
    set box [[ord::get_db_block] findInst $memory]
    set box [$box getBBox]
    set side [expr {$x - [$box xMin] < [$box xMax] - $x ? -2.0 : 1.0}]
    set location [list [expr {double($x) / $unit + $side}] [expr {double($y) / $unit - 1.0}]]
    set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -load_pins $pins -location $location \
      -buffer_name clkbuf_memory_$index -net_name clknet_memory_$index
    puts [format "clock: %s on clknet_memory_%d, under %s, %d levels above leaf %s" $memory $index \
      [$net getName] $levels [$best getName]]
    incr index
  }
}

# CLOCK TREE
source $::env(FLOW_DIR)/$::env(LEVEL)/clock.tcl

# LEGALISATION
estimate_parasitics -placement
detailed_placement

# CONSTRAINTS ON THE BUILT TREE
# The SDC is read again so that the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -setup > $report_dir/4_cts_skew_before_repair.txt
report_worst_slack -max >> $report_dir/4_cts_skew_before_repair.txt
report_worst_slack -min >> $report_dir/4_cts_skew_before_repair.txt

# REPAIR
# Both corners are loaded, so setup is repaired at the slow one and hold at both.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
check_constrained
set report_stage 4_cts
source $::env(FLOW_DIR)/lib/report.tcl
report_cts -out_file $report_dir/4_cts_tree.txt
report_clock_skew -setup > $report_dir/4_cts_skew.txt
report_clock_skew -hold >> $report_dir/4_cts_skew.txt

# CLOCK FIGURES
# The mean is over the registers, as the port budgets count it. Minimum and maximum include the
# memory clock pins.
set handle [open $report_dir/4_cts_figures.txt a]
foreach corner [dict keys $corner_process] {
  utl::teeStringBegin
  report_clock_latency -scenes $corner
  set latency [utl::teeStringEnd]
  if {![regexp {([0-9.]+)\s+([0-9.]+)\s+latency} $latency -> earliest latest]} {
    error "clock: no latency for core_clk at the $corner corner"
  }
  foreach {key value} [list mean [mean_clock_arrival core_clk $corner] min $earliest max $latest] {
    set line [format "clock_latency_%s_%s_ps %.1f" $key $corner $value]
    puts $handle $line
    puts "figure: $line"
  }
}
close $handle
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_cts_electrical.txt
save_stage 4_cts
