# Deliberate test bug: the stream input loses its input delay, so the stream station registers are unconstrained.
source [file join [file dirname [info script]] .. .. constraints eq_lane.sdc]
unset_input_delay -clock core_clk [get_ports stream_west_i*]
