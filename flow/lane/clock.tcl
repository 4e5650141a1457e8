# MEMORY CLOCKS
set memory_clocks [detach_memory_clocks]

# REGISTER TREE
# One tree from clk_i serves the flops and the clock gates, which the builder balances against the
# free branches. BUFx12 and BUFx16f spread the registers' latencies less than the builder's own BUFx24.
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -sink_clustering_enable -repair_clock_nets
# One leaf of the correlator's gated tree drove twelve registers over 50 um, and the farthest clock pin
# had 67.9 ps of slew at TT against sign-off's 60 ps (lane_full_6). Leaves wider than 40 um are split
# by location.
source $::env(FLOW_DIR)/lib/clock_gates.tcl
split_long_leaves 40.0

# The memory clock pins stand at the north core edge, 45 um above the nearest flops. Their buffers hang
# on the root net of the register tree, four levels above the leaves, so each memory is clocked a little
# ahead of the flops that write it.
attach_memory_clocks $memory_clocks clk_i 4 BUFx8_ASAP7_75t_L
