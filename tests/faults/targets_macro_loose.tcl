# Deliberate test bug: a coefficient memory is moved 5 um below the north core edge.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set memory [$block findInst {u_coef_store.g_macro\[2\].u_regfile.u_macro}]
lassign [$memory getLocation] x y
$memory setPlacementStatus PLACED
$memory setLocation $x [expr {$y - 5 * [$block getDbUnitsPerMicron]}]
$memory setPlacementStatus FIRM
write_db $::env(FAULT_OUT)
