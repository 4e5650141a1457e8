source $::env(FLOW_DIR)/lib/session.tcl

set view $::env(VIEW)
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

# ABSTRACT, NETLIST AND PARASITICS
# Every layer the partition uses is blocked whole, so the top routes over it on M6 and M7 only.
if {$view eq "abstract"} {
  read_db $build_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
  set physical_only [list $tap_cell]
  foreach vt $vt_flavours {
    lappend physical_only FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  write_verilog -remove_cells $physical_only $abstract_dir/$design.v
  file copy -force $build_dir/6_final.spef $abstract_dir/$design.spef
} else {
  # TIMING VIEW
  # One corner a session, or the fast view takes the slow clock-to-output.
  set process [dict get {slow SS typical TT fast FF} $view]
  foreach lib [corner_libs $process] {
    read_liberty $lib
  }
  foreach name $macro_masters {
    read_liberty [macro_lib $name]
  }
  read_db $build_dir/6_final.odb

  set ::clock_tree_built 1
  read_constraints
  read_spef $build_dir/6_final.spef
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name ${design}_$view $abstract_dir/${design}_$view.lib
}
