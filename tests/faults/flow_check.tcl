source $::env(FLOW_DIR)/lib/session.tcl

read_timing
read_db $::env(FAULT_DB)
read_constraints
set_parasitic_estimates
$::env(FAULT_CHECK)
