# Deliberate test bug: a constraint names a port that the lane does not have.
source [file join [file dirname [info script]] .. .. constraints eq_lane.sdc]
set_false_path -from [get_ports stream_north_i*]
