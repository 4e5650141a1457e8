# ROUTED ECO OF THE ESTIMATOR
# make_signoff_6's estimator missed setup by 17.8 ps at SS on one path, accum_valid_i into the enable of
# the receiver's sample gate copy u_cell_split_8: the copy stands about 170 um of wire from the input,
# next to the sample registers that it clocks, on a branch that reaches it 173 ps before the port
# registers, and its RVT enable setup is 58 ps. The slot counter's paths into the store entries missed
# by up to 7.2 ps (estimator_full_10). Threshold swaps mend both on the routed database
# (flow/lib/eco_round.tcl): the gate copy to SLVT, and the RVT and LVT cells of the slot counter's paths.
source $::env(FLOW_DIR)/lib/eco_round.tcl

eco_routed_parasitics $build_dir/5_route.odb
eco_setup_swaps 3.0 {scan_en_i}
