# ----------------------------------------------------------------------------
# full_reroute_trial.tcl    full global route again after the route hook
# ----------------------------------------------------------------------------
# Trial 32g (runs/route_16.rst): the route stage's database (5_1_grt.odb)
# routed again from scratch with the stage's settings, to see whether the
# overflow that the hook's incremental routes leave goes away with one full
# route, and what that does to timing. Then a last slew and load repair, as
# the hook would do it. Writes only its reports and, with WRITE=1,
# 5_1_grt_rerouted.odb.
#
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
#     WORK_HOME=/tmp/trial FLOW_VARIANT=trial RESULTS_DIR=$PWD/build/flow/results/ihp-sg13g2/centroider/base \
#     run RUN_SCRIPT=$PWD/scripts/flow/full_reroute_trial.tcl RUN_LOG_NAME_STEM=full_reroute_trial NUM_CORES=8

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(CENTROIDER_ROOT)/flow/route_estimates.tcl
set_propagated_clock [all_clocks]

estimate_parasitics -global_routing
::route_report full_reroute_trial "route stage as written"

# Full route with the stage's settings
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal3 0.3
set start [clock seconds]
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_full_reroute_trial.rpt
puts "full_reroute_trial: full route [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
::route_report full_reroute_trial "after the full route"
puts "full_reroute_trial: slow corner [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# Last slew and load repair
set_max_transition 0.8 [current_design]
repair_design_helper
::route_legalize full_reroute_trial final
::route_report full_reroute_trial "after the last design repair"
puts "full_reroute_trial: slow corner [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 3 -fields {cap slew fanout}

if {[info exists ::env(WRITE)] && $::env(WRITE)} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt_rerouted.odb
}
