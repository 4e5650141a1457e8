# Deliberate test bug: the scan input of the first flop of chain 1 is cut from its port.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in_i[1]}] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}
write_db $::env(FAULT_OUT)
