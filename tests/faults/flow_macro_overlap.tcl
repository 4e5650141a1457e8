# Deliberate test bug: the middle coefficient memory is moved onto the first one.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set first [$block findInst {u_coef_store.g_macro\[0\].u_regfile.u_macro}]
set middle [$block findInst {u_coef_store.g_macro\[1\].u_regfile.u_macro}]
lassign [$first getLocation] x y
$middle setPlacementStatus PLACED
$middle setLocation [expr {$x + 2000}] $y
$middle setPlacementStatus FIRM
write_db $::env(FAULT_OUT)
