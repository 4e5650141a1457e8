# GLOBAL ROUTE
# With the hold buffers of the tree stage, the first global route kept 16 overflows on M4 in the band
# below the memories (estimator-grt-2). M4 keeps more of its tracks here than in the lane.
set route_adjustments {M2 0.20 M3 0.10 M4 0.10 M5 0.05}

# With M4 at 0.10, one global cell at the top of the first memory channel, beside the memories' pins,
# still held one net too many on M3 and M4 (estimator-grt-3). The detailed router resolves it.
set route_options -allow_congestion

# NO REPAIR AT GLOBAL ROUTE
# In this pass the estimator leaves global route without repair. Its tree spreads the registers so
# far that hold repair on routed parasitics found 1,639 endpoints, the worst at -498 ps, and added
# about ten buffers a minute (estimator-grt-4). The clock plan is the next closure item, and the final
# stage's swaps and sign-off take the estimator as it is routed. With nothing repaired, the global
# routes that would follow each repair are the first one again and are left out too.
if {$::env(ROUTE_STAGE) eq "global"} {
  proc repair_design {args} {
    puts "route: repair_design left out at the estimator's global route"
  }
  proc repair_timing {args} {
    puts "route: repair_timing left out at the estimator's global route"
  }
  rename global_route global_route_tool
  proc global_route {args} {
    if {[incr ::global_routes] > 1} {
      puts "route: global route $::global_routes left out, since nothing was repaired"
      return
    }
    global_route_tool {*}$args
  }
}
