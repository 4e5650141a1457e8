# Deliberate test bug: the partition grid gets a VDD strap on M6, above the partition's layers.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set net [$block findNet VDD]
set layer [[ord::get_db_tech] findLayer M6]
set wire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $wire $layer 10000 10000 90000 10576 STRIPE
write_db $::env(FAULT_OUT)
