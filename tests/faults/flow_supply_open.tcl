# Deliberate test bug: one logic cell loses its VDD connection.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] || [string match AND* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
write_db $::env(FAULT_OUT)
