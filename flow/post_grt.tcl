# ----------------------------------------------------------------------------
# post_grt.tcl    bounded repair on global-route parasitics
# ----------------------------------------------------------------------------

# The placer's Steiner estimate does not see that the strips block Metal1
# to Metal4, so nets whose pins stand on both sides of a strip are short at
# placement and long once global routing leads them round it: on run 21 the
# worst path (u_accum.u_expand.factor_sl) was four single-drive gates on
# about 0.22 pF each, and 591 pins broke the slew limit and 215 the
# capacitance limit at the slow corner, with no repair after the tree
# (runs/route_7.rst). Here the design is repaired on the global route:
# slew, capacitance and fanout first, then setup on the worst tenth of the
# failing endpoints, then delay cells on scan hold paths, each followed by
# legalization and an incremental global route of the nets that changed.
# Setup repair is
# bounded in iterations: in trial 21r (stock repair, unbounded) setup went
# from -5.59 to -2.38 ns in ten moves and to -1.48 ns by move 300, and the
# next 1,100 moves took about an hour and gained 0.02 ns. Hold repair of
# data paths is left to the tree stage: repair_timing checks its
# iteration bound only between passes over every failing endpoint, and on
# run 21's global route one pass over about 3,400 endpoints ran over 10
# minutes at -0.73 ns without end (trial 22g).
#
# Sourced inside ORFS's global route procedure, after the route and before
# the database is written; the guides in the database are those of the
# last incremental route.

source $::env(CENTROIDER_ROOT)/flow/route_estimates.tcl

# ============================================================================
# Weak drivers on long nets
# ============================================================================

# Placement's repair buffers are sized on the placer's estimate. On run 24
# two sg13g2_buf_1 of it drove nets that global routing led round strip 8
# (place65551 on 0.95 pF extracted, 3.45 ns) and set the worst setup path,
# and a third (place66096, 0.80 mm of wire) the worst recovery path. Each
# sg13g2_buf_1 or sg13g2_buf_2 on a data net of more than 0.08 pF at the
# slow corner is sized up here, to sg13g2_buf_4, or sg13g2_buf_8 above
# 0.25 pF. Hold buffers keep their size.
proc ::post_grt_net_cap {net_name} {
  sta::redirect_string_begin
  report_net -scene slow -digits 4 $net_name
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: *([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
    error "post_grt: no capacitance reported for $net_name"
  }
  expr {$high ne "" ? $high : $low}
}

proc ::post_grt_size_weak_drivers {} {
  set block [ord::get_db_block]
  set counts [dict create sg13g2_buf_4 0 sg13g2_buf_8 0]
  set checked 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_buf_1 sg13g2_buf_2} || [string match hold* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [string match clk* [$net getName]]} {
      continue
    }
    incr checked
    set cap [::post_grt_net_cap [$net getName]]
    if {$cap <= 0.08} {
      continue
    }
    set target [expr {$cap > 0.25 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    if {![$inst swapMaster [[ord::get_db] findMaster $target]]} {
      error "post_grt: [$inst getName] could not be sized to $target"
    }
    dict incr counts $target
  }
  puts [format "post_grt: %d weak buffers checked, %d sized to sg13g2_buf_4, %d to sg13g2_buf_8" \
    $checked [dict get $counts sg13g2_buf_4] [dict get $counts sg13g2_buf_8]]
}

# ============================================================================
# Repair
# ============================================================================

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
::route_report post_grt "before repair, sign-off wire values"

# Data edges are held to a tenth of the clock period at the slow corner.
# Under the library's 2.5 ns limit, run 25's global route kept 4,124 pins
# over 1.0 ns after repair, and one such net set the worst setup path at
# sign-off (u_labeler.close_frame_end to the enable of u_gate_label: four
# single-drive cells with 1.2 to 1.6 ns edges, 5.9 ns in all), which setup
# repair, bounded to the worst tenth of the failing endpoints, never
# reached. On that route, design repair at 0.8 ns took 101 s and added
# 1,322 cells. The limit stays in the SDC that the stage writes.
set_max_transition 0.8 [current_design]
puts "post_grt: slow corner [sta::max_slew_violation_count] pins over the 0.8 ns edge limit"

repair_design_helper
::post_grt_size_weak_drivers
::route_legalize post_grt design
::route_report post_grt "after design repair"

set ::env(TNS_END_PERCENT) $::env(CENTROIDER_REPAIR_TNS_PERCENT)
repair_timing_helper -setup -max_iterations 300
::route_legalize post_grt setup
::route_report post_grt "after setup repair"

# The incremental routes after each repair lead some nets round again: on
# run 24, place65551's net was within its limit when design repair ran and
# 0.66 pF on the stage's final route. Slew and load are repaired once more
# on the final route.
repair_design_helper
::post_grt_size_weak_drivers
::route_legalize post_grt final
::route_report post_grt "after final design repair"
puts "post_grt: slow corner [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# ============================================================================
# Scan hold
# ============================================================================

# Of run 27's 798 hold misses at sign-off (func, slow corner), 493 were scan
# data pins (SCD): a register's output wired straight to its chain
# neighbour, captured behind a different leaf net that routing led round a
# strip (worst -1.02 ns, u_labeler.u_fifo.store[2074] to store[3087]).
# Such a path has most of the period to spare, so delay cells in front of
# the SCD pin cost little setup; in trial 27h, general hold repair on the
# global route took setup from -2.33 to -4.11 ns once routed, through
# cells on data paths (runs/route_12.rst). Here only SCD pins below 0 ns
# take cells, planned from one timing update at 0.30 ns a cell for hold
# and 0.75 ns for setup, while setup slack stays above 1.5 ns
# (::hold_scan_cells). On run 27's global route (trial 29h) that put 2,401
# cells in front of 1,809 SCD pins in 16 s: hold went from -1.73 to -1.29
# ns (296 SCD pins left below 0, worst -0.79 ns) and setup stayed at -2.40
# ns once the cells were routed; a margin of 0.15 ns took 9,448 cells and
# cost 0.19 ns of setup (runs/route_14.rst).
#
# On global-route estimates, each insert_buffer runs the global router
# again for the changed nets (FastRouteCore::run from insert_buffer's
# parasitics update): in run 30 the step had put in no more than a part of
# its cells after 25 minutes. As in trial 29h, the route's estimates are
# written to a SPEF and read back over placement estimates, the
# incremental route is opened before the cells go in, and the new nets are
# routed once, after legalization.
#
# Run 30 legalized the whole design around its 2,054 new cells: every cell
# could move (maximum 170 um, HPWL +3%), the incremental route then ended
# with congestion (GRT-0115), and setup went from -1.41 to -11.85 ns,
# where u_front.u_builder.product_sw[9] drove 1.40 pF at 7.9 ns of slew.
# Only the new cells are legalized now: every other placed cell is locked
# around the detailed placement, as in the ECO stage. The database before
# the step is kept, so that the step can be tried again alone.
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_pre_scan.odb
source $::env(CENTROIDER_ROOT)/flow/hold_cells.tcl
set scan_spef $::env(RESULTS_DIR)/5_1_grt_scan_hold.spef
estimate_parasitics -global_routing -spef_file $scan_spef
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $scan_spef]_$corner.spef
}
global_route -start_incremental
set scan_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set scan_before [$inst getName] 1
}
::hold_scan_cells post_grt_scan 0.0 1.5 0.30 0.75
set scan_locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $scan_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend scan_locked $inst
  }
}
puts "post_grt: [llength $scan_locked] cells locked while the scan hold cells are legalized"
detailed_placement
foreach inst $scan_locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_scan_hold.rpt
estimate_parasitics -global_routing
file delete {*}[glob -nocomplain [file rootname $scan_spef]_*.spef]
::route_report post_grt "after scan hold cells"

# ============================================================================
# Full global route
# ============================================================================

# Every incremental route above allows congestion, and each leaves some
# more: on run 31 the first route had no overflow and the last congestion
# report of the hook 592, over strips 5 to 7 and their channels, where the
# detailed route then stalled at 89 to 161 violations, with signal wires
# finding no track beside the Metal4 straps (runs/route_15.rst). The
# repaired netlist is therefore routed once more from scratch, with the
# stage's settings, and slew and load are repaired on that route. The
# database before it is kept, so that the step can be tried again alone.
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_pre_reroute.odb
set reroute_start [clock seconds]
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_reroute.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
puts "post_grt: full global route in [expr {[clock seconds] - $reroute_start}] s"
estimate_parasitics -global_routing
::route_report post_grt "after the full global route"
puts "post_grt: slow corner [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
repair_design_helper
::post_grt_size_weak_drivers
::route_legalize post_grt rerouted
::route_report post_grt "after design repair on the full route"
puts "post_grt: slow corner [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

check_placement -verbose
