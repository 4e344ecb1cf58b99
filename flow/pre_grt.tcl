# ----------------------------------------------------------------------------
# pre_grt.tcl    clock net rules cleared before global route
# ----------------------------------------------------------------------------

# No clock net may carry a non-default rule into global routing: the router
# gives such rules up a few nets at a time, each time after a full round of
# congestion iterations (run 12). The tree is built without them; any rule
# that is left is taken off here, and the count is printed.
set ndr_cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] != "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_cleared
  }
}
puts "pre_grt: non-default rules taken off $ndr_cleared nets"

# ============================================================================
# Incremental global routes
# ============================================================================

# The stock global route stage ends with an incremental route (power
# recovery, even when it is off) whose -end_incremental call does not pass
# -allow_congestion, and the router's flag is set anew on each call, so that
# stage fails with GRT-0116 once the full route has finished with overflow
# (seen on run 18's tree). Every incremental end call gets the flag here; the
# overflow itself stays in the congestion report.
if {[info commands ::centroider_global_route_stock] eq ""} {
  rename ::global_route ::centroider_global_route_stock
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::centroider_global_route_stock {*}$args]
  }
  puts "pre_grt: incremental global routes allow congestion"
}

# Metal3 keeps 70% of its tracks for global routing here, where the
# floorplan's fastroute.tcl gives it 50% for the stages before. The pair
# channels between facing strips reach the rest of the block only through
# their two ends, and those ends are short of east-west tracks: on run
# 29b's tree the first global route had an overflow of 1,230 at 0.5 (55 of
# its nets crossing strips 5 and 6 over tiles without capacity, since the
# way round through the channel ends was full) and none at 0.3, in 1 min
# 46 s against 7 min 45 s (trial 29a, runs/route_14.rst).
set_global_routing_layer_adjustment Metal3 0.3
puts "pre_grt: Metal3 global-route adjustment 0.3"
