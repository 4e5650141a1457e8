# REPAIR AT GLOBAL ROUTE
# Six pins passed the slew limit at SS after extraction, up to 364.3 ps, on the long nets from lane 3's
# accumulation pins into the first station (top_full_6), which global route had repaired to a 10%
# margin. The top repairs slew to a 25% margin here, as the partitions do.
set slew_margin 25
