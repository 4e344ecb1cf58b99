# ----------------------------------------------------------------------------
# eco_session_trial.tcl    repair inside the detailed router's session
# ----------------------------------------------------------------------------
# Trial 31e (runs/route_15.rst, section 6): a POST_DETAIL_ROUTE_TCL hook
# that repeats the ECO stage's hold repairs inside the router's session and
# routes again there. Not in the flow. Run as
#
#   make -C . -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
#     WORK_HOME=$PWD/build/flow FLOW_VARIANT=base DETAILED_ROUTE_END_ITERATION=19 \
#     SKIP_ANTENNA_REPAIR_POST_DRT=1 POST_DETAIL_ROUTE_TCL=$PWD/scripts/flow/eco_session_trial.tcl \
#     run RUN_SCRIPT=$FLOW_HOME/scripts/detail_route.tcl RUN_LOG_NAME_STEM=eco31 NUM_CORES=14
#
# with 5_1_grt.odb and 5_1_grt.sdc in the results folder.

set block [ord::get_db_block]
orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

proc ::eco31_report {label} {
  puts "eco31: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance
}
proc ::eco31_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}
set start [clock seconds]
estimate_parasitics -placement
::eco31_extract eco31_before
::eco31_report "routed, extracted"

set before [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y]
}
set netpins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  dict set netpins [$net getName] [lsort $pins]
}

set pad [expr {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] ? $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0}]
set_placement_padding -global -left $pad -right $pad
global_route -start_incremental
repair_timing -hold -hold_margin 0.02 -setup_margin 0.1 -max_passes 3 -verbose
::eco31_report "after hold repair"
source $::env(CENTROIDER_ROOT)/flow/hold_cells.tcl
::hold_scan_cells eco31_scan 0.02 1.0 0.30 0.75
::eco31_report "after scan hold cells"

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco31: [llength $locked] cells locked"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    lassign [$inst getLocation] x y
    set key [$inst getName]
    if {![dict exists $before $key] || [dict get $before $key] ne [list [[$inst getMaster] getName] $x $y]} {
      set moved 1
    }
  }
  if {$moved || ![dict exists $netpins [$net getName]] || [dict get $netpins [$net getName]] ne [lsort $pins]} {
    dict set touched [$net getName] 1
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco31: [dict size $touched] nets touched, $destroyed wires taken out, [expr {[clock seconds] - $start}] s"
global_route -end_incremental -allow_congestion
set rstart [clock seconds]
detailed_route {*}$::all_args
puts "eco31: detailed route [expr {[clock seconds] - $rstart}] s"
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$::all_args
}
estimate_parasitics -placement
::eco31_extract eco31_after
::eco31_report "after the route, extracted"
