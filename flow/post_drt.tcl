# ----------------------------------------------------------------------------
# post_drt.tcl    repair of the routed design in the detailed router's session
# ----------------------------------------------------------------------------

# POST_DETAIL_ROUTE_TCL. ORFS sources it after the first detailed route;
# the flow's antenna rounds are left to this hook (SKIP_ANTENNA_REPAIR_POST_DRT
# in flow/detail_route.mk), so that they also take in the nets that the
# repairs route again.
#
# In a session of its own the detailed router does not take its wires
# back (trial 30e, runs/route_15.rst), so the repairs run here. In the
# router's own session a second detailed_route keeps its design and
# routes only what changed: on run 33 the route after the first round
# converged from 26,463 violations in its first pass. The repairs
# themselves are flow/eco_repair.tcl.
#
# Hook scripts are sourced inside a procedure: shared names carry '::'.

source $::env(CENTROIDER_ROOT)/flow/eco_repair.tcl

set ::post_drt_start [clock seconds]
orfs_write_db $::env(RESULTS_DIR)/5_2_route_first.odb

set pad [expr {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] ? $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0}]
set_placement_padding -global -left $pad -right $pad
source $::env(CENTROIDER_ROOT)/flow/fastroute.tcl
set_global_routing_layer_adjustment Metal3 0.3

proc ::post_drt_elapsed {} {
  return "[expr {[clock seconds] - $::post_drt_start}] s"
}

# ============================================================================
# First round and route
# ============================================================================

global_route -start_incremental
set ::post_drt_touched [::eco_repair]
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_drt.rpt
puts "post_drt: first round and incremental global route [::post_drt_elapsed]"

set start [clock seconds]
detailed_route {*}$::all_args
puts "post_drt: detailed route after the first round [expr {[clock seconds] - $start}] s"

# ============================================================================
# Second round and route
# ============================================================================

# The antenna rounds wait for the second route, which would otherwise
# need rounds of its own.
set ::post_drt_second [clock seconds]
global_route -start_incremental
::eco_extract 5_2_eco_second
::eco_report "post_drt: routed after the first round, extracted ([::post_drt_elapsed])"
set ::post_drt_touched [::eco_second_round]
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_drt_second.rpt

set start [clock seconds]
detailed_route {*}$::all_args
puts "post_drt: detailed route after the second round [expr {[clock seconds] - $start}] s"
puts "post_drt: second round with its route [expr {[clock seconds] - $::post_drt_second}] s"

# ============================================================================
# Antennas and the last extraction
# ============================================================================

set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$::all_args
  incr rounds
}
puts "post_drt: $rounds antenna rounds ([::post_drt_elapsed])"

::eco_extract 5_2_post_drt
::eco_report "post_drt: routed after the second round, extracted ([::post_drt_elapsed])"
