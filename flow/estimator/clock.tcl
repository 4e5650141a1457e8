# MEMORY CLOCKS
set memory_clocks [detach_memory_clocks]

# CLOCK GATES
# The averager's and the receiver's gates each drive up to 530 registers spread over the memory
# channels. Split into copies of at most 40 registers each, they stand at the leaves of the register
# tree and need no balancing chains of their own (estimator-cts-2). Their enables then fan out to the
# copies, which repair buffers.
source $::env(FLOW_DIR)/lib/clock_gates.tcl
split_clock_gates 40
estimate_parasitics -placement
repair_design

# REGISTER TREE
# One tree from clk_i serves the flops and the clock gates of the multiplier bank and the averager.
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -sink_clustering_enable -repair_clock_nets

# The six memories stand in pairs on the north core edge with their clock pins at the top of each
# channel. Each memory's buffer hangs two levels above its nearest leaf. Hung on the root, as in the
# lane, the buffers loaded the root net with wires around the memories, which only M5 may cross.
attach_memory_clocks $memory_clocks clk_i 2 BUFx8_ASAP7_75t_L
