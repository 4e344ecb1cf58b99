# ----------------------------------------------------------------------------
# detail_route.mk    settings of detailed routing
# ----------------------------------------------------------------------------

# A change here restarts the flow at detailed routing, on the same global
# route.

# On run 19's global route (6,109 overflow) the router's first passes took
# about ten minutes each on 14 threads, and a first route with 20 passes
# was stopped after the third, at 15,633 violations, for time. Ended at
# pass 6 it took 37 minutes and left 2,806. Run 20's global route has no
# overflow at placement, so the router gets 20 passes (counted from 0),
# and it stops sooner once the count is zero.
export DETAILED_ROUTE_END_ITERATION = 19

# Antennas are repaired after the detailed route, in up to three rounds,
# each with its own incremental route. On run 25 one round put in 549
# diodes for 365 violations and left 20 nets (worst ratio 503 on Metal4 at
# place65770/A).
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
