# MEMORY CLOCKS
set memory_clocks [detach_memory_clocks]

# CLOCK GATES
# The averager's and the receiver's gates each drive up to 530 registers spread over the memory
# channels. Split into copies of at most 40 registers each, they stand at the leaves of the register
# tree and need no balancing chains of their own (estimator-cts-2). Their enables then fan out to the
# copies, which repair buffers.
source $::env(FLOW_DIR)/lib/clock_gates.tcl

# CLOCK GATES BY CHANNEL
# The memories stand 84 um tall on the north edge and block M1 to M4 over them, so a net between two
# channels can cross only in the band below them. Split by halves alone, one gate copy served
# registers in two channels, and its nets ran around the memories (a 57 um net on 227 um of route,
# estimator-grt-6). The registers of each gate are first grouped by the channel, or the band, they
# stand in, and each group is then halved as before.
proc memory_columns {} {
  set columns {}
  set bottom ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend columns [$box xMin]
    if {$bottom eq "" || [$box yMin] < $bottom} {
      set bottom [$box yMin]
    }
  }
  return [list $columns $bottom]
}

proc sinks_by_region {sinks} {
  lassign $::memory_columns columns bottom
  set regions {}
  foreach sink $sinks {
    lassign $sink x y
    if {$bottom eq "" || $y < $bottom} {
      dict lappend regions band $sink
      continue
    }
    set index 0
    foreach column $columns {
      if {$x >= $column} {
        incr index
      }
    }
    dict lappend regions channel_$index $sink
  }
  return $regions
}

set ::memory_columns [memory_columns]
rename bisect_sinks bisect_sinks_in_region
proc bisect_sinks {sinks max_sinks {max_span inf}} {
  set groups {}
  foreach {region members} [sinks_by_region $sinks] {
    lappend groups {*}[bisect_sinks_in_region $members $max_sinks $max_span]
  }
  return $groups
}

split_clock_gates 40
estimate_parasitics -placement
repair_design

# REGISTER TREE
# Sink clusters of at most 12 um stay inside one channel (the channels are about 19 um wide).
# One tree from clk_i serves the flops and the clock gates of the multiplier bank and the averager.
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -sink_clustering_enable \
  -sink_clustering_max_diameter 12 -repair_clock_nets
# The builder hung lambda[4] and five more registers on a net of the tree's second level, 72 um wide,
# whose clock pins had 134 ps of slew at TT against sign-off's 60 ps (estimator_full_2). Register
# clock nets wider than 40 um are split by location.
split_long_leaves 40.0

# The six memories stand in pairs on the north core edge with their clock pins at the top of each
# channel. Each memory's buffer hangs two levels above its nearest leaf. Hung on the root, as in the
# lane, the buffers loaded the root net with wires around the memories, which only M5 may cross.
attach_memory_clocks $memory_clocks clk_i 2 BUFx8_ASAP7_75t_L
