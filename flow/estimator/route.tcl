# GLOBAL ROUTE
# With the hold buffers of the tree stage, the first global route kept 16 overflows on M4 in the band
# below the memories (estimator-grt-2). M4 keeps more of its tracks here than in the lane.
set route_adjustments {M2 0.20 M3 0.10 M4 0.10 M5 0.05}
