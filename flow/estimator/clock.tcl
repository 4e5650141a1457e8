# MEMORY CLOCKS
set memory_clocks [detach_memory_clocks]

# REGISTER TREE
# One tree from clk_i serves the flops and the clock gates of the multiplier bank and the averager.
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -sink_clustering_enable -repair_clock_nets

# The six memories stand in pairs on the north core edge with their clock pins at the top of each
# channel. As in the lane, their buffers hang on the root net of the register tree.
attach_memory_clocks $memory_clocks clk_i 4 BUFx8_ASAP7_75t_L
