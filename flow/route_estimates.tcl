# ----------------------------------------------------------------------------
# route_estimates.tcl    wire values and reports of the global route
# ----------------------------------------------------------------------------

# Sourced by flow/post_grt.tcl and flow/grt_hold.tcl, so that repair on the
# global route and hold repair after it read the same wire values.

proc ::route_report {stage label} {
  puts "$stage: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

proc ::route_legalize {stage label} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file \
    $::env(REPORTS_DIR)/congestion_${stage}_$label.rpt
  estimate_parasitics -global_routing
}

# ============================================================================
# Wire estimates as sign-off extracts them
# ============================================================================

# The platform's layer values read Metal5 at 0.086 fF/um. On run 24's
# routed database a fit of the extracted capacitance (typical corner) of
# 3,000 sampled signal nets to their length on each layer gave 0.150,
# 0.164, 0.176 and 0.188 fF/um on Metal2 to Metal5, against the platform's
# 0.169, 0.183, 0.166 and 0.086 (scripts/flow/wire_cap_fit.py). Long nets,
# which global routing lays on Metal5, read about 1.5 times their estimate
# when extracted, and repair left them alone (place65551 on 0.66 pF
# estimated, 0.95 pF extracted at the slow corner). Sign-off also extracts
# the slow corner at 1.12 times and the fast corner at 0.88 times the
# typical capacitance, and counts 20 ohm for a cut of Via1 to Via4, 4 for
# TopVia1 and 2.2 for TopVia2, ten times the platform's values. Metal5
# takes 0.180 fF/um, between the fit and the median of the nets that lie
# mostly on it, and each corner its scale.
set route_layer_cap [dict create Metal1 1e-10 Metal2 1.69121E-04 Metal3 1.82832E-04 \
                                 Metal4 1.66454E-04 Metal5 1.80E-04]
foreach {corner scale} {slow 1.12 fast 0.88} {
  dict for {layer cap} $route_layer_cap {
    set_layer_rc -layer $layer -capacitance [expr {$cap * $scale}] -corner $corner
  }
}
foreach {via ohms} {Via1 2.0E-2 Via2 2.0E-2 Via3 2.0E-2 Via4 2.0E-2 TopVia1 4.0E-3 TopVia2 2.2E-3} {
  set_layer_rc -via $via -resistance $ohms
}
