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
