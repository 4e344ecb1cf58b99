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

# Repair can string a chain of single-fanout buffers on one path and then
# fail on it (19 in series on run 16's worst path). Such chains are taken
# out and their paths repaired again without new buffering.
source $::env(CENTROIDER_ROOT)/flow/rebuffer_chains.tcl
if {[remove_rebuffer_chains placement 3] > 0} {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 10 -max_iterations 400 -sequence unbuffer,sizeup,swap,clone,split -verbose
}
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
