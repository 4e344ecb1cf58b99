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
# failing endpoints, then hold, each followed by legalization and an
# incremental global route of the nets that changed. Setup repair is
# bounded in iterations: in trial 21r (stock repair, unbounded) setup went
# from -5.59 to -2.38 ns in ten moves and to -1.48 ns by move 300, and the
# next 1,100 moves took about an hour and gained 0.02 ns. Hold is left to
# the tree stage and the routed database: repair_timing checks its
# iteration bound only between passes over every failing endpoint, and on
# run 21's global route one pass over about 3,400 endpoints ran over 10
# minutes at -0.73 ns without end (trial 22g).
#
# Sourced inside ORFS's global route procedure, after the route and before
# the database is written; the guides in the database are those of the
# last incremental route.

proc ::post_grt_report {label} {
  puts "post_grt: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

proc ::post_grt_legalize {label} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file \
    $::env(REPORTS_DIR)/congestion_post_grt_$label.rpt
  estimate_parasitics -global_routing
}

# ============================================================================
# Wire estimates as sign-off extracts them
# ============================================================================

# The platform's layer values read Metal5 at 0.086 fF/um. On run 24's
# routed database the extracted capacitance (typical corner) of 2,273
# sampled signal nets, fitted to their length on each layer, gave 0.159,
# 0.168, 0.167 and 0.188 fF/um on Metal2 to Metal5, against the platform's
# 0.169, 0.183, 0.166 and 0.086: long nets, which global routing lays on
# Metal5, read 1.46 times their estimate when extracted (median of the nets
# above 0.2 pF), and repair here left them alone (place65551 on 0.66 pF
# estimated, 0.95 pF extracted at the slow corner). Sign-off also extracts
# the slow corner at 1.12 times and the fast corner at 0.88 times the
# typical capacitance, and counts 20 ohm for a cut of Via1 to Via4, 4 for
# TopVia1 and 2.2 for TopVia2, ten times the platform's values. Metal5
# takes the fitted value, and each corner its scale.
set post_grt_layer_cap [dict create Metal1 1e-10 Metal2 1.69121E-04 Metal3 1.82832E-04 \
                                    Metal4 1.66454E-04 Metal5 1.80E-04]
foreach {corner scale} {slow 1.12 fast 0.88} {
  dict for {layer cap} $post_grt_layer_cap {
    set_layer_rc -layer $layer -capacitance [expr {$cap * $scale}] -corner $corner
  }
}
foreach {via ohms} {Via1 2.0E-2 Via2 2.0E-2 Via3 2.0E-2 Via4 2.0E-2 TopVia1 4.0E-3 TopVia2 2.2E-3} {
  set_layer_rc -via $via -resistance $ohms
}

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
::post_grt_report "before repair, sign-off wire values"

repair_design_helper
::post_grt_size_weak_drivers
::post_grt_legalize design
::post_grt_report "after design repair"

set ::env(TNS_END_PERCENT) $::env(CENTROIDER_REPAIR_TNS_PERCENT)
repair_timing_helper -setup -max_iterations 300
::post_grt_legalize setup
::post_grt_report "after setup repair"

# The incremental routes after each repair lead some nets round again: on
# run 24, place65551's net was within its limit when design repair ran and
# 0.66 pF on the stage's final route. Slew and load are repaired once more
# on the final route.
repair_design_helper
::post_grt_size_weak_drivers
::post_grt_legalize final
::post_grt_report "after final design repair"
puts "post_grt: slow corner [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

check_placement -verbose
