# ----------------------------------------------------------------------------
# pre_grt.tcl    repair effort at global route
# ----------------------------------------------------------------------------

# As after the tree, setup repair on the routed estimate works on the worst
# share of the failing endpoints only.
set ::env(TNS_END_PERCENT) $::env(CENTROIDER_REPAIR_TNS_PERCENT)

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
# Chain removal after repair
# ============================================================================

# The stock stage calls repair_timing_helper once on the routed estimate.
# The procedure is wrapped so that any chain of repair buffers that setup
# repair strings there is taken out and the paths repaired once more
# without new buffering, as after the tree (flow/rebuffer_chains.tcl).
source $::env(CENTROIDER_ROOT)/flow/rebuffer_chains.tcl
if {[info procs ::orfs_repair_timing_helper] == ""} {
  rename ::repair_timing_helper ::orfs_repair_timing_helper
}
proc ::repair_timing_helper {args} {
  set limit {}
  if {$::env(CENTROIDER_GRT_MAX_PASSES) ne ""} {
    set limit [list -max_passes $::env(CENTROIDER_GRT_MAX_PASSES)]
  }
  puts "pre_grt: setup repair starts [clock format [clock seconds] -format %T]"
  ::orfs_repair_timing_helper -setup {*}$limit
  if {[::remove_rebuffer_chains global_route 3] > 0} {
    estimate_parasitics -global_routing
    report_worst_slack -max
    ::orfs_repair_timing_helper -setup -sequence unbuffer,sizeup,swap,clone,split {*}$limit
  }
  puts "pre_grt: hold repair starts [clock format [clock seconds] -format %T]"
  ::orfs_repair_timing_helper -hold
  puts "pre_grt: repair ends [clock format [clock seconds] -format %T]"
}
