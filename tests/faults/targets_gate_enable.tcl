# Deliberate test bug: one clock gate takes its test enable from a net of its own, as after a tie cell.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set net [odb::dbNet_create $block gate_test_tied]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm SE]
    $pin disconnect
    $pin connect $net
    break
  }
}
write_db $::env(FAULT_OUT)
