# Deliberate test bug: two thirds of the logic cells are removed, so the core is far too large for what is left.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  if {[incr count] % 3} {
    odb::dbInst_destroy $inst
  }
}
write_db $::env(FAULT_OUT)
