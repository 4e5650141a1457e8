# Deliberate test bug: one stream input is moved from the west edge to the north edge.
read_db $::env(FAULT_IN)
set die [ord::get_die_area]
place_pin -pin_name {stream_west_i[0]} -layer M5 -location [list 60.012 [lindex $die 3]] -pin_size {0.024 0.192} -force_to_die_boundary
write_db $::env(FAULT_OUT)
