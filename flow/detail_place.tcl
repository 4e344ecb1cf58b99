# ----------------------------------------------------------------------------
# detail_place.tcl    timing repair and supply pins after placement
# ----------------------------------------------------------------------------

# ============================================================================
# Timing repair
# ============================================================================

# Setup repair on the worst tenth of the endpoints. Worst slack settles in
# the first hundred iterations and the rest only trims TNS, so the loop is
# bounded to keep the stage near five minutes at this size.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -verbose
repair_timing -setup -repair_tns 10 -max_iterations 400 -verbose
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max
report_tns

# ============================================================================
# Supply pins
# ============================================================================

# Port buffers, repair buffers and scan tie cells come after the grid.
global_connect
