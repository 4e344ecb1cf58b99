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

# After the first detailed route, the hook flow/post_drt.tcl repairs the
# routed design in the router's session (flow/eco_repair.tcl: the scan
# chain ends, clock splits, slew and load, setup, hold and scan hold, on
# an extraction in sign-off's conditions) and routes it again there, then
# extracts the new route and repairs what it left (setup by sizing and pin
# swaps, hold, clock pins) in a second, smaller round with a route of its
# own. Antennas are repaired after that, in the hook, in up to three
# rounds, each with its own incremental route, so that the flow's own
# rounds after the first route are skipped. On run 25 one round put in
# 549 diodes for 365 violations and left 20 nets (worst ratio 503 on
# Metal4 at place65770/A); on run 32 three rounds put in 701, 16 and 2.
export POST_DETAIL_ROUTE_TCL        = $(FLOW_ROOT)/flow/post_drt.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Threads of the detailed route and of its hook. The router's result
# depends on its thread count, so the count is fixed. Run 32 routed on 14,
# runs 33 and 34h on 7 beside a sign-off run on 8; from run 34 the route
# has 14 again and the machine to itself (34h's route stage took 3 h 33 min
# on 7).
DETAIL_ROUTE_CORES = 14
