# ----------------------------------------------------------------------------
# hold_cells.tcl    delay cells for the hold endpoints that repair leaves
# ----------------------------------------------------------------------------

# Sourced by flow/post_grt.tcl and flow/eco.tcl. The cells are named
# LABEL_hold_N, and the summary line starts with LABEL.
#
# Hold endpoints that repair_timing leaves. On run 23's routed database
# it stopped at -1.13 ns at u_accum.u_expand.sums[81], whose data comes
# straight from a register output that drives 0.32 pF, over its 0.30 pF
# limit, with 7 ns of setup slack to spare (RSZ-0064, trial 23e). Delay
# cells are put in front of each such data pin, one at a time, while its
# hold slack is below the margin and its setup slack stays above the
# setup margin.
#
# With a pin pattern, only endpoints whose pin name matches it are taken:
# flow/post_grt.tcl takes the scan data pins (*/SCD) alone.
proc ::hold_delay_cells {label hold_margin setup_margin limit {pattern *}} {
  set inserted 0
  set pins 0
  set stuck 0
  # The endpoints are named first: a path that the timer found goes stale
  # once a cell is inserted (reading one afterwards crashed OpenSTA).
  set names {}
  foreach path [find_timing_paths -path_delay min -group_path_count $limit -endpoint_path_count 1 \
                  -slack_max $hold_margin -sort_by_slack] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] eq "input" && [string match $pattern [get_full_name $pin]]} {
      lappend names [get_full_name $pin]
    }
  }
  foreach name $names {
    set pin [get_pins $name]
    incr pins
    set steps 0
    while {[get_property $pin slack_min] < $hold_margin && $steps < 6} {
      if {[get_property $pin slack_max] < $setup_margin} {
        incr stuck
        break
      }
      set name ${label}_hold_${inserted}
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
        -buffer_name $name -net_name ${name}_net
      incr inserted
      incr steps
    }
  }
  puts "$label: $pins hold endpoints below [format %.3f $hold_margin] ns after repair, $inserted delay cells put in front of them, $stuck left for want of setup slack"
}

# Delay cells for scan data pins, planned from one timing update. Each SCD
# endpoint below the hold margin gets as many delay cells as its shortfall
# needs at the given delay a cell (the fast corner's, the smallest), and no
# more than its setup slack above the setup margin allows at the slow
# corner's delay a cell, at most four; the cells go in front of the pin in
# one pass, without timing between them. On run 29c's global route,
# ::hold_delay_cells, which times again after every cell, had not ended
# after 35 minutes, and run 27's global route had 8,093 SCD endpoints
# below 0.15 ns (runs/route_14.rst). No path object is read once anything
# else has been timed: reading the setup slack inside the path loop
# crashed the timer.
proc ::hold_scan_cells {label hold_margin setup_margin hold_delay setup_delay} {
  # Names and hold slacks first: a path object goes stale once anything
  # else is timed (reading the setup slack inside this loop crashed).
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $hold_margin -sort_by_slack] {
    set name [get_full_name [get_property $path endpoint]]
    if {[string match */SCD $name]} {
      lappend found [list $name [get_property $path slack]]
    }
  }
  puts "$label: [llength $found] scan data endpoints below [format %.3f $hold_margin] ns found"
  set plan {}
  set endpoints [llength $found]
  set short 0
  foreach item $found {
    lassign $item name hold
    set setup [get_property [get_pins $name] slack_max]
    set need [expr {int(ceil(($hold_margin - $hold) / $hold_delay))}]
    set room [expr {int(floor(($setup - $setup_margin) / $setup_delay))}]
    set count [expr {min($need, $room, 4)}]
    if {$count < $need} {
      incr short
    }
    if {$count > 0} {
      lappend plan [list $name $count]
    }
  }
  puts "$label: delay cells planned for [llength $plan] endpoints"
  set inserted 0
  foreach item $plan {
    lassign $item name count
    for {set k 0} {$k < $count} {incr k} {
      set cell ${label}_hold_${inserted}
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $name] \
        -buffer_name $cell -net_name ${cell}_net
      incr inserted
    }
  }
  puts "$label: $endpoints scan data endpoints below [format %.3f $hold_margin] ns, $inserted delay cells in front of [llength $plan] of them, $short short of setup room or of the four-cell bound"
  return $inserted
}
