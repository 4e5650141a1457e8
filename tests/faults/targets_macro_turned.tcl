# Deliberate test bug: the second pilot memory is mirrored in place, so its pins face the back of a coefficient memory.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set memory [$block findInst u_pilot_buffer.u_r_macro.u_macro]
set box [$memory getBBox]
set x [$box xMin]
set y [$box yMin]
$memory setPlacementStatus PLACED
$memory setOrient MY
$memory setLocation $x $y
$memory setPlacementStatus FIRM
write_db $::env(FAULT_OUT)
