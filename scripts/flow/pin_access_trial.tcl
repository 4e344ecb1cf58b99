# ----------------------------------------------------------------------------
# pin_access_trial.tcl    the route hook's first round with pin access built
# ----------------------------------------------------------------------------
# Repeats the first repair round of flow/post_drt.tcl on the database that
# the hook writes before it (5_2_route_first.odb, copied as 5_2_route.odb
# with 5_1_grt.sdc into the results folder of a variant of its own), with
# the detailed router's pin access built first, as it is in the router's
# session, and ends the round's incremental global route. ECO_TRIAL_REPAIR
# names the repair script to source (flow/eco_repair.tcl when unset). Not
# in the flow; writes no database. Run as
#
#   make -C . -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
#     WORK_HOME=$PWD/build/flow FLOW_VARIANT=diag34d \
#     run RUN_SCRIPT=$PWD/scripts/flow/pin_access_trial.tcl RUN_LOG_NAME_STEM=diagpa NUM_CORES=7

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
pin_access
if {[info exists ::env(ECO_TRIAL_REPAIR)]} {
  source $::env(ECO_TRIAL_REPAIR)
} else {
  source $::env(CENTROIDER_ROOT)/flow/eco_repair.tcl
}
set pad [expr {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] ? $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0}]
set_placement_padding -global -left $pad -right $pad
source $::env(CENTROIDER_ROOT)/flow/fastroute.tcl
set_global_routing_layer_adjustment Metal3 0.3
global_route -start_incremental
set ::touched [::eco_repair]
puts "pin_access_trial: ending the incremental route"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_pin_access_trial.rpt
puts "pin_access_trial: incremental route ended"
