# ----------------------------------------------------------------------------
# grt_hold_trial.tcl    hold repair judged on a global-route database
# ----------------------------------------------------------------------------

# Trial 25h (runs/route_11.rst, section 8): hold repair on the global route,
# with sign-off's wire values, in a session of its own and without routing
# again. Reads RESULTS_DIR/5_1_grt.odb and its SDC, sets the wire values of
# flow/post_grt.tcl, runs repair_timing -hold with three passes, then puts
# delay cells in front of the endpoints that it leaves (::eco_hold_leftovers
# of flow/eco.tcl), and prints the worst slacks after each step. Both procs
# and the wire values are read from those files, so that the trial runs the
# flow's own code. Writes nothing.
#
#   RESULTS_DIR=build/flow/results/ihp-sg13g2/centroider/base \
#     openroad -exit -threads 4 scripts/flow/grt_hold_trial.tcl

set results $::env(RESULTS_DIR)
define_corners slow fast
set lib_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty -corner slow $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach name {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty -corner slow $sram_dir/${name}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/${name}_fast_1p32V_m55C.lib
}
read_db $results/5_1_grt.odb
read_sdc $results/5_1_grt.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The flow's own sections, read from their files
proc trial_section {file first last} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first $first $text]
  set end [string first $last $text $start]
  if {$start < 0 || $end < 0} {
    error "grt_hold_trial: no section from '$first' to '$last' in $file"
  }
  string range $text $start [expr {$end - 1}]
}
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
eval [trial_section $root/flow/post_grt.tcl "set post_grt_layer_cap" "# ======"]
eval [trial_section $root/flow/eco.tcl "proc ::eco_hold_leftovers" "::eco_hold_leftovers 0.02"]

proc trial_report {label} {
  puts "grt_hold_trial: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
trial_report "before hold repair, sign-off wire values"

set start [clock seconds]
repair_timing -hold -hold_margin 0.05 -max_passes 3 -match_cell_footprint -verbose
puts "grt_hold_trial: hold repair took [expr {[clock seconds] - $start}] s"
trial_report "after hold repair"

set start [clock seconds]
::eco_hold_leftovers 0.02 0.8 3000
puts "grt_hold_trial: delay cells took [expr {[clock seconds] - $start}] s"
trial_report "after delay cells"
report_checks -path_delay min -format end -group_path_count 10 -endpoint_path_count 1
