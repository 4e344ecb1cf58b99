# ----------------------------------------------------------------------------
# eco_second_trial.tcl    the hook's extraction and second round, unrouted
# ----------------------------------------------------------------------------
# Times a routed database (5_2_route.odb and 5_1_grt.sdc in the results
# folder of its own variant) on ::eco_extract, then runs either the first
# round's clock splits (ECO_TRIAL_STEP=splits) or the second round
# (ECO_TRIAL_STEP=second) of flow/eco_repair.tcl, without routing. Not in
# the flow; writes no database that a stage reads. Run as
#
#   make -C . -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
#     WORK_HOME=$PWD/build/flow FLOW_VARIANT=eco34t \
#     run RUN_SCRIPT=$PWD/scripts/flow/eco_second_trial.tcl RUN_LOG_NAME_STEM=eco_second NUM_CORES=2

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(CENTROIDER_ROOT)/flow/eco_repair.tcl

set pad [expr {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] ? $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0}]
set_placement_padding -global -left $pad -right $pad
source $::env(CENTROIDER_ROOT)/flow/fastroute.tcl

set start [clock seconds]
global_route -start_incremental
::eco_extract eco_trial
::eco_report "eco_trial: extracted ([expr {[clock seconds] - $start}] s)"

if {$::env(ECO_TRIAL_STEP) eq "splits"} {
  ::eco_clock_split $::eco_clock_slew
  ::eco_clock_split $::eco_clock_slew
  ::eco_report "eco_trial: after clock splits ([expr {[clock seconds] - $start}] s)"
} else {
  set touched [::eco_second_round]
}

global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_trial.rpt
puts "eco_trial: done ([expr {[clock seconds] - $start}] s)"
