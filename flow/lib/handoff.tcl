source $::env(FLOW_DIR)/lib/session.tcl

set step $::env(HANDOFF_STEP)
set out_dir $::env(HANDOFF_DIR)/$design
file mkdir $out_dir
set corner_processes {slow SS typical TT fast FF}

# ROUTED DESIGN AT GIVEN CORNERS
# The SPEF is read before the constraints, because their port delays refer to the register that the
# SDC picks by its clock arrival, and without parasitics it would pick by cell delays alone.
proc load_final {corners} {
  global build_dir macro_masters corner_processes
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs [dict get $corner_processes $corner]] {
      read_liberty -corner $corner $lib
    }
    foreach name $macro_masters {
      read_liberty -corner $corner [macro_lib $name]
    }
    foreach {name lib} [partition_views $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $build_dir/6_final.odb
  foreach corner $corners {
    read_spef -corner $corner $build_dir/6_final.spef
  }
  set ::clock_tree_built 1
  read_constraints
}

if {$step eq "abstract"} {
  # ABSTRACT AND NETLIST
  read_db $build_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  set physical_only [list $tap_cell]
  foreach vt $vt_flavours {
    lappend physical_only FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  write_verilog -remove_cells $physical_only $out_dir/$design.v

} elseif {$step eq "timing"} {
  # TIMING VIEW
  # One corner a session, or the fast view takes the slow clock-to-output.
  set corner $::env(VIEW)
  load_final $corner
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib

} elseif {$step eq "sdc"} {
  # CONSTRAINTS OF ONE MODE
  # All three corners are loaded, so the reference register of the port delays is the one nearest
  # the mean clock arrival at all of them.
  load_final [dict keys $corner_processes]
  write_sdc -no_timestamp $out_dir/${design}_$::env(SIGNOFF_MODE).sdc

} elseif {$step eq "latency"} {
  # CLOCK LATENCY AT THE PORT REGISTERS
  set sides {
    west {inputs {fft_bins_i* fft_valid_i} outputs {fft_align_o*}}
    east {inputs {cr_status_i*} outputs {cr_data_o* cr_valid_o}}
  }
  set corner $::env(VIEW)
  load_final $corner
  report_worst_slack -max

  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict lappend clock_pins [get_full_name [$pin instance]] $pin
  }

  set rows {}
  foreach {side ports} $sides {
    set cells {}
    foreach cell [concat \
        [get_fanout -from [get_ports [dict get $ports inputs]] -endpoints_only -only_cells] \
        [get_fanin -to [get_ports [dict get $ports outputs]] -startpoints_only -only_cells]] {
      dict set cells [get_full_name $cell] $cell
    }
    set early {}
    set late {}
    set middle {}
    set others {}
    foreach name [lsort [dict keys $cells]] {
      if {![dict exists $clock_pins $name]} {
        lappend others $name
        continue
      }
      # Only rising-edge flops are expected here, so the rise at the clock pin is the active edge.
      set master [get_property [dict get $cells $name] ref_name]
      if {![regexp {^(SDFH|DFFH)} $master]} {
        error "latency: $side register $name is a $master, not a rising-edge flop"
      }
      foreach pin [dict get $clock_pins $name] {
        set min [expr {[sta::time_ui_sta [get_property $pin arrival_min_rise]] * 1e12}]
        set max [expr {[sta::time_ui_sta [get_property $pin arrival_max_rise]] * 1e12}]
        lappend early $min
        lappend late $max
        lappend middle [expr {($min + $max) / 2}]
      }
    }
    if {[llength $others]} {
      puts "latency: $side, [llength $others] cells at the ports that are no registers: [join $others { }]"
    }
    if {![llength $early]} {
      error "latency: no registers found at the $side ports"
    }
    lappend rows [format "%-5s %-6s %8.1f %8.1f %8.1f %9d" $side [dict get $corner_processes $corner] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
      [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}] [llength $middle]]
  }

  file mkdir $::env(HANDOFF_DIR)/latency
  set handle [open $::env(HANDOFF_DIR)/latency/$corner.txt w]
  puts $handle [join $rows \n]
  close $handle
  puts [join $rows \n]

} else {
  error "handoff: unknown step $step"
}
