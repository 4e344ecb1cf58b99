# ----------------------------------------------------------------------------
# scan_hold_trial.tcl    scan hold delay cells on a written global route
# ----------------------------------------------------------------------------
# Trial 29h (runs/route_14.rst): the global-route hook's scan hold step
# (::hold_scan_cells, flow/hold_cells.tcl) on a written 5_1_grt.odb, with
# the legalization and incremental route that follow it in the hook, timed
# before and after on the route's estimates. Writes nothing to the results
# but its SPEF.
#
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
#     WORK_HOME=/tmp/trial FLOW_VARIANT=trial RESULTS_DIR=$PWD/build/flow/results/ihp-sg13g2/centroider/base \
#     SCAN_HOLD_MARGIN=0.15 run RUN_SCRIPT=$PWD/scripts/flow/scan_hold_trial.tcl RUN_LOG_NAME_STEM=scan_hold_trial NUM_CORES=8

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(CENTROIDER_ROOT)/flow/route_estimates.tcl
source $::env(CENTROIDER_ROOT)/flow/hold_cells.tcl
set_propagated_clock [all_clocks]

# Outside the route stage's own session, insert_buffer on global-route
# estimates stops with a floating point exception at its first cell. As in
# scripts/flow/grt_hold_trial.tcl, the route's estimates are written to a
# SPEF and read back over placement estimates, so that only the new nets
# are estimated from their pins until they are routed.
set spef $::env(RESULTS_DIR)/scan_hold_trial.spef
estimate_parasitics -global_routing -spef_file $spef
::route_report scan_hold_trial "global route"
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $spef]_$corner.spef
}
global_route -start_incremental
set start [clock seconds]
::hold_scan_cells scan_hold_trial $::env(SCAN_HOLD_MARGIN) 1.5 0.30 0.75
puts "scan_hold_trial: cells planned and put in, [expr {[clock seconds] - $start}] s"
::route_report scan_hold_trial "after scan hold cells, new nets on pin estimates"
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_scan_hold_trial.rpt
estimate_parasitics -global_routing
puts "scan_hold_trial: legalized and routed, [expr {[clock seconds] - $start}] s"
::route_report scan_hold_trial "after scan hold cells"
set scd 0
set worst 1e9
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
  if {[string match */SCD [get_full_name [get_property $path endpoint]]]} {
    incr scd
    set worst [expr {min($worst, [get_property $path slack])}]
  }
}
puts "scan_hold_trial: $scd scan data endpoints below 0 ns after, worst [format %.3f $worst] ns"
report_checks -path_delay min -format end -group_path_count 10 -endpoint_path_count 1
