source $::env(FLOW_DIR)/lib/session.tcl

read_db $build_dir/3_place.odb
file mkdir $build_dir/abstract

# Every layer the partition uses is blocked whole, so the top routes over it on M6 and M7 only.
write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$design.lef
