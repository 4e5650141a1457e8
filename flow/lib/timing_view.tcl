source $::env(FLOW_DIR)/lib/session.tcl

# One corner a session, or the fast view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set process [dict get [dict merge $corner_process {typical TT}] $corner]
foreach lib [corner_libs $process] {
  read_liberty $lib
}
foreach name $macro_masters {
  read_liberty [macro_lib $name]
}

read_db $build_dir/$::env(ABSTRACT_SOURCE).odb
if {$::env(ABSTRACT_SOURCE) ne "3_place"} {
  set ::clock_tree_built 1
}
read_constraints
set_parasitic_estimates
estimate_parasitics -placement

file mkdir $build_dir/abstract
write_timing_model -library_name ${design}_$corner $build_dir/abstract/${design}_$corner.lib
