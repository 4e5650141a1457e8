# Deliberate test bug: chain 1 is appended to chain 0, which then holds about 1,840 flops.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set first_in [[$block findBTerm {scan_in_i[1]}] getNet]
set first_out [$block findBTerm {scan_out_o[0]}]
set tail_net [$first_out getNet]
set second_out [$block findBTerm {scan_out_o[1]}]
set end_net [$second_out getNet]
foreach iterm [$first_in getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    $iterm connect $tail_net
  }
}
$first_out disconnect
$second_out disconnect
$first_out connect $end_net
write_db $::env(FAULT_OUT)
