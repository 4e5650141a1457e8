source $::env(FLOW_DIR)/lib/session.tcl

# Early views come from the placed database, or from the tree stage's (ABSTRACT_SOURCE = 4_cts), whose
# clock insertion the top's tree can balance against.
read_db $build_dir/$::env(ABSTRACT_SOURCE).odb
file mkdir $build_dir/abstract

# Every layer the partition uses is blocked whole, so the top routes over it on M6 and M7 only.
write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$design.lef
