# ----------------------------------------------------------------------------
# route.mk    settings of global routing
# ----------------------------------------------------------------------------

# A change here restarts the flow at global routing, on the same tree. The
# detailed router's settings stand in detail_route.mk.

# ============================================================================
# Global route
# ============================================================================

# Most of the overflow lies in tiles without capacity: Metal3 over the
# SRAMs, their pin rows, and about a hundred nets that cut the corner of
# the notch (runs/route_1.rst). Global routing is allowed to finish with
# it, so that the detailed router can take those nets round.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
                           -allow_congestion

# Antennas are repaired at global routing. Run 18's tree had 481 violations
# there, and the incremental route after its 508 diodes went on for over 35
# minutes because every incremental route worked on the overflow again; run
# 20's placement routes without overflow (runs/route_6.rst), and run 19
# left 433 nets open with no repair at all.
export SKIP_ANTENNA_REPAIR = 0

# No timing repair on the routed estimate. After the tree, one setup pass
# over a tenth of the failing endpoints took 44 minutes with placement
# parasitics, and the routed estimate reads setup worse than extraction
# does. Timing repair after detailed routing, on extracted parasitics, is
# not yet part of the flow.
export SKIP_INCREMENTAL_REPAIR = 1

# Routing and finishing run on more threads than the stages before them
# (NUM_CORES in config.mk); the count is fixed, so that a run repeats.
ROUTE_CORES = 14
