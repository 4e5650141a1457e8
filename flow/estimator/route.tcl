# GLOBAL ROUTE
# With the hold buffers of the tree stage, the first global route kept 16 overflows on M4 in the band
# below the memories (estimator-grt-2). M4 keeps more of its tracks here than in the lane.
set route_adjustments {M2 0.20 M3 0.10 M4 0.10 M5 0.05}

# With M4 at 0.10, one global cell at the top of the first memory channel, beside the memories' pins,
# still held one net too many on M3 and M4 (estimator-grt-3). The detailed router resolves it.
set route_options -allow_congestion

# REPAIR AT GLOBAL ROUTE
# The estimator repairs at global route like the other levels. Until estimator-grt-7 it left this stage
# without repair, because hold repair there did not converge while the placer packed the memory
# channels (estimator-grt-4, experiment B in estimator-grt-6). At density 0.45 on the channel clock
# plan one round took hold from -81.0 to -11.3 ps with 1,562 buffers and setup repair took setup to
# -87.6 ps (experiment D in estimator-grt-7).
