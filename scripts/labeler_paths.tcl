# ----------------------------------------------------------------------------
# labeler_paths.tcl    label pool path delays of the lone labeler
# ----------------------------------------------------------------------------
# Usage: [OUT=build/labeler] sta -no_init -exit scripts/labeler_paths.tcl

set out_dir [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/labeler"}]

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $out_dir/labeler.v
link_design labeler

# Ideal clock, no wire load and unconstrained ports, so that every figure is
# the logic delay of a register-to-register path
create_clock -name clk -period 8.333 [get_ports clk]

# ============================================================================
# Groups
# ============================================================================

set parent_regs [get_cells parent_capture*]
set state_regs  [get_cells u_pool.state*]

# Inferred gates whose gated clock reaches a label state
set state_names {}
foreach cell $state_regs {
  dict set state_names [get_full_name $cell] 1
}
set pool_gates {}
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
  set clock_net [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]
  foreach pin [get_pins -of_objects $clock_net -filter "direction == input"] {
    if {[dict exists $state_names [get_full_name [get_cells -of_objects $pin]]]} {
      lappend pool_gates [get_pins [get_full_name $gate]/GATE]
      break
    }
  }
}

# Data pins of every other register
set other_pins {}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {![dict exists $state_names [get_full_name [get_cells -of_objects $pin]]]} {
    lappend other_pins $pin
  }
}

# ============================================================================
# Longest paths
# ============================================================================

# Arrival at the endpoint of the worst path of a group, clock-to-output
# included, or "none" where no path joins the two sets
proc longest {args} {
  set ends [find_timing_paths {*}$args -path_delay max]
  if {[llength $ends] == 0} {
    return [list none "" ""]
  }
  set end [lindex $ends 0]
  set arrival [get_property [lindex [get_property $end points] end] arrival]
  return [list [format %.2f $arrival] \
            [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
}

puts "label states [llength $state_regs], pool clock gates [llength $pool_gates]"
puts [format "%-34s %8s  %s" "group" "ns" "worst path"]

foreach {group arguments} [list \
    "parent_capture to label states"   [list -from $parent_regs -to $state_regs] \
    "parent_capture to pool gates"     [list -from $parent_regs -to $pool_gates] \
    "label states to label states"     [list -from $state_regs -to $state_regs] \
    "label states to pool gates"       [list -from $state_regs -to $pool_gates] \
    "any to label states"              [list -to $state_regs] \
    "any to pool gates"                [list -to $pool_gates] \
    "parent_capture to other registers" [list -from $parent_regs -to $other_pins] \
    "label states to other registers"  [list -from $state_regs -to $other_pins] \
    "any to other registers"           [list -to $other_pins] \
    "labeler"                          [list]] {
  lassign [longest {*}$arguments] arrival start end
  puts [format "%-34s %8s  %s -> %s" $group $arrival $start $end]
}
