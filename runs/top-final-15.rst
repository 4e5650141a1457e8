top-final-15, top-grt-15 and top-grt-16: the tree-net split and the 40% slew margin
===================================================================================

Three more trials of the top's flow changes of commits 0df6696 (40% slew
margin at global route, fixed buffer at lane 3's accumulation valid) and
f731f89 and 8cea31e (the builder's tree nets that drive only buffers and
span more than 80 um split by location, upwards from the split leaves).

top-final-15: top-final-14's build folder (make_signoff_5's partitions and
top netlist, four threads) again from the tree stage with the tree-net
split, 05:11 to 06:19 UTC, then sign-off with ``--only`` slack, electrical
and clocks. The tree stage split 7 nets into 18 copies in 4 passes.

top-grt-15: make_signoff_6's top (the new partitions and top netlist,
eight threads) with both changes, 06:09 to 06:36. The tree stage split 8
nets into 19 copies. Global route stopped on congestion (GRT-0116).

top-grt-16: the same as top-grt-15 without the tree-net split (the call
commented out in an uncommitted copy), eight threads, 06:22 to 06:41,
run side by side with top-grt-15.

=============================  ==============  ==============  ==============
figure                         top-final-15    top-grt-15      top-grt-16
=============================  ==============  ==============  ==============
tree stage setup / hold        -23.1 / +9.9    -43.3 / -31.7   -40.8 / -24.4
global route hold, round 1     not recorded    -6.0 ps         +6.3 ps
hold after three rounds        not recorded    -19.9 ps        met in round 1
second slew repair             not recorded    235 buffers,    130 buffers,
                                               116 nets        66 nets
global route setup / hold      -59.4 / -19.1   stopped         -165.5 / -45.3
final setup / TNS (flow)       -36.0 / -3,761  not routed      not routed
sign-off setup at SS           -37.3 ps, 134   not routed      not routed
sign-off hold at FF            -0.4 ps         not routed      not routed
slew pins over 320 ps          none            not routed      not routed
port skew                      66.3 ps         not routed      not routed
cells                          10,023          not recorded    8,869
=============================  ==============  ==============  ==============

What they showed:

* The tree-net split removed top-final-14's six clock pins over the slew
  limit, and no pin was over in top-final-15. The port registers then
  spread: ``cfg_addr[27]`` was clocked 66.3 ps before the mean at SS, and
  134 west inputs (``fft_bins_i`` into ``u_west_station.bins_q``) missed
  setup by up to 37.3 ps.
* In top-grt-15 the hold rounds lost ground on the first station's skid
  registers (``u_accum_station_0.skid_q[*]``, which capture lane 3's
  accumulation pins), each round adding one or two buffers and stopping
  on RSZ-0064, after the first slew repair at 40% had buffered 67 nets.
  The second slew repair then buffered 116 nets and global route ended
  congested.
* In top-grt-16 hold was met after one round, and the second slew repair
  at 40% (130 buffers on 66 nets) took global route to setup -165.5 ps
  and hold -45.3 ps.

The 40% margin buffers lane 3's accumulation data, which shortens their
paths into the station's skid registers below hold, as a buffer on each
output did in top-grt-10, and the second slew repair after timing repair
undoes what the repair rounds reached. Commit d5e140a takes the top's flow
back to make_signoff_5's, the flow of top_full_8, for make_signoff_6.
