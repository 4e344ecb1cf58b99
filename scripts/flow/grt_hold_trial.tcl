# ----------------------------------------------------------------------------
# grt_hold_trial.tcl    hold repair judged on a routed-again global route
# ----------------------------------------------------------------------------

# Trial 27h (runs/route_12.rst): hold repair on a written global route, in
# a session of its own, then the changed nets routed and the design timed
# again on the route's estimates. The route's estimates are written to a
# SPEF and read back over placement estimates, so that only the nets that
# repair changes are estimated from their pins. Trial 25h (this script at
# 3c46918) stopped before the route and judged the repair on those pin
# estimates alone. Writes nothing to the results but the SPEF.
#
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
#     WORK_HOME=/tmp/trial FLOW_VARIANT=trial RESULTS_DIR=$PWD/build/flow/results/ihp-sg13g2/centroider/base \
#     run RUN_SCRIPT=$PWD/scripts/flow/grt_hold_trial.tcl RUN_LOG_NAME_STEM=grt_hold_trial NUM_CORES=4

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(CENTROIDER_ROOT)/flow/route_estimates.tcl
source $::env(CENTROIDER_ROOT)/flow/hold_cells.tcl
set_propagated_clock [all_clocks]

# ============================================================================
# Estimates of the written route
# ============================================================================

set spef $::env(RESULTS_DIR)/grt_hold_trial.spef
estimate_parasitics -global_routing -spef_file $spef
::route_report grt_hold_trial "global route"

estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $spef]_$corner.spef
}
::route_report grt_hold_trial "read back"

# ============================================================================
# Repair and route
# ============================================================================

global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_passes 3 -match_cell_footprint -verbose
::hold_delay_cells grt_hold_trial 0.02 0.8 3000
::route_report grt_hold_trial "after hold repair and delay cells"

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_hold_trial.rpt

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    incr unrouted
  }
}
puts "grt_hold_trial: $unrouted nets without guides"

estimate_parasitics -global_routing
::route_report grt_hold_trial "routed again"
report_checks -path_delay max -format end -group_path_count 20 -endpoint_path_count 1
