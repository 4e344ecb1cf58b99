# ----------------------------------------------------------------------------
# post_cts.tcl    port budgets and timing repair on the built tree
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]

# ============================================================================
# Strip crossings
# ============================================================================

# The tree builder places its buffers without regard to the strips, which
# no wire crosses north-south. On run 29's placement, the first global
# route had no overflow without the tree (3_place.odb) and 1,658 with the
# built tree (124 leaf and 162 tree nets with pins on both sides of a strip
# away from its column's ends); with the tree's cells moved to the side of
# the strip that their nets need (flow/strip_crossings.tcl), 78
# (runs/route_14.rst). The balancing below then measures the moved tree.
source $::env(CENTROIDER_ROOT)/flow/strip_crossings.tcl
::strip_crossings post_cts_tree 6
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Fanout split, latency balancing and SRAM clock lead
# ============================================================================

source $::env(CENTROIDER_ROOT)/flow/clock_fanout_split.tcl
estimate_parasitics -placement

source $::env(CENTROIDER_ROOT)/flow/clock_balance.tcl

# ============================================================================
# Port budgets
# ============================================================================

# The port budgets count from the mean register arrival, so the SDC is read
# again now that the balanced tree gives real arrivals.
set ::clock_tree_built 1
read_sdc $::env(CENTROIDER_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Repair
# ============================================================================

# The clock gates that pre_cts.tcl held may move again in legalization.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# Slew and load first, then setup and hold apart. Setup repair works on the
# worst share of the failing endpoints only, because at this size a full
# pass over every endpoint takes hours; the rest is left to global routing.
#
# Chains of repair buffers that placement's repair left (84 rebuffer cells
# in run 16) are taken out first, and those that setup repair strings on
# the tree are taken out after it, and the paths repaired once more without
# new buffering, so that no chain comes back (flow/rebuffer_chains.tcl).
source $::env(CENTROIDER_ROOT)/flow/rebuffer_chains.tcl
remove_rebuffer_chains placement 3

# Data edges are held to the 0.8 ns of the global-route repair
# (flow/post_grt.tcl) from here on. On run 28, 12,914 pins were over it
# when the global route began, and its first design repair, where every
# change is routed at once, took 1 h 41 min; on placement estimates the
# same repair is a matter of minutes, and the route's repair is left with
# what the route adds. The limit stays in the SDC that the stage writes.
set_max_transition 0.8 [current_design]
estimate_parasitics -placement
puts "post_cts: slow corner [sta::max_slew_violation_count] pins over the 0.8 ns edge limit"
repair_design_helper
detailed_placement

estimate_parasitics -placement
set ::env(TNS_END_PERCENT) $::env(CENTROIDER_REPAIR_TNS_PERCENT)

# In run 17 the worst slack settled within about 310 iterations of the
# first setup repair and 180 of the second. The 700 iterations after that
# took most of the first repair's 44 minutes and trimmed TNS by about a
# tenth, so each repair is bounded to 300 iterations. The -max_passes bound
# counts per endpoint, and let run 18's first repair go on past 580.
repair_timing_helper -setup -max_iterations 300
report_worst_slack -max
if {[remove_rebuffer_chains tree 3] > 0} {
  detailed_placement
  estimate_parasitics -placement
  report_worst_slack -max
  repair_timing_helper -setup -sequence unbuffer,sizeup,swap,clone,split -max_iterations 300
  report_worst_slack -max
  remove_rebuffer_chains tree_final 3
}
repair_timing_helper -hold
# Balancing chains and repair buffers stand where their loads are; those
# whose nets are better served across a strip are moved there too.
::strip_crossings post_cts_repair 4
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
