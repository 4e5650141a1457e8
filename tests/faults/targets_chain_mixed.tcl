# Deliberate test bug: one flop of chain 0 is clocked from a second clock port.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set net [odb::dbNet_create $block other_clk_i]
set port [odb::dbBTerm_create $net other_clk_i]
$port setIoType INPUT
set first [[$block findBTerm {scan_in_i[0]}] getNet]
foreach iterm [$first getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set clock [[$iterm getInst] findITerm CLK]
    $clock disconnect
    $clock connect $net
  }
}
write_db $::env(FAULT_OUT)
