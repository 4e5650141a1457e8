# Deliberate test bug: every logic cell that has an SLVT twin is swapped to it.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_(L|R)$} $name _SL twin]} continue
  set master [$db findMaster $twin]
  if {$master ne "NULL"} {
    $inst swapMaster $master
  }
}
write_db $::env(FAULT_OUT)
