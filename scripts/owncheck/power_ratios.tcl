# ----------------------------------------------------------------------------
# power_ratios.tcl    idle and partial-load power against full load
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set check power_ratios
set limits {idle 0.15 partial_load 0.35}
set workloads {full_load idle partial_load}

# ============================================================================
# Activity files
# ============================================================================

# Each workload gives a VCD or a SAIF of the netlist. The netlist bench
# of own-idle-enables wraps the block testbench, and Verilator dumps the
# whole hierarchy from that top, so the design sits two levels down.
set activity_dir [file normalize [setting ACTIVITY $repository/build/own_sim/activity]]
set scope [string map {. /} [setting SCOPE netlist_bench.centroider_tb.dut]]
set min_annotated [setting MIN_ANNOTATED 0.9]
set activity_of {}
foreach workload $workloads {
  set found {}
  foreach format {vcd saif} {
    if {[file isfile $activity_dir/$workload.$format]} {
      lappend found $format $activity_dir/$workload.$format
    }
  }
  if {[llength $found] == 0} {
    lappend failures "no activity for $workload in $activity_dir"
    continue
  }
  if {[llength $found] > 2} {
    lappend failures "both a VCD and a SAIF for $workload in $activity_dir"
    continue
  }
  dict set activity_of $workload $found
}
if {[llength $failures]} {
  finish $check
}

# ============================================================================
# Design, slow corner and parasitics
# ============================================================================

set block [read_design $check [setting ODB $flow_results/6_final.odb]]
read_slow_corner $check $block
read_constraints $check [setting SDC $repository/constraints/func.sdc]

# The tree is built, and the placement estimate leaves out the nets of
# ideal clocks
set_propagated_clock [all_clocks]

read_parasitics $check [setting SPEF $flow_results/6_final.spef]

# ============================================================================
# Power of each workload
# ============================================================================

proc parse_counts {text} {
  set counts {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
      dict set counts $origin $count
    } elseif {[string trim $line] ne ""} {
      return {}
    }
  }
  return $counts
}

set power_of {}
set annotated_count ""
foreach workload $workloads {
  lassign [dict get $activity_of $workload] format path
  utl::redirectStringBegin
  if {$format eq "vcd"} {
    read_vcd -scope $scope $path
  } else {
    read_saif -scope $scope $path
  }
  set read_log [utl::redirectStringEnd]
  puts [string trim $read_log]
  if {[regexp -nocase {warning|error} $read_log]} {
    lappend failures "reading $path gave warnings"
  }

  # Share of pins with activity from the file
  utl::redirectStringBegin
  report_activity_annotation
  set counts [parse_counts [utl::redirectStringEnd]]
  if {![dict exists $counts unannotated]} {
    lappend failures "report_activity_annotation not understood after $path"
    finish $check
  }
  set pins 0
  dict for {origin count} $counts {
    incr pins $count
  }

  # A scope that matches nothing in the file leaves no line for its format
  set annotated [expr {[dict exists $counts $format] ? [dict get $counts $format] : 0}]
  set coverage [expr {$pins ? double($annotated) / $pins : 0.0}]
  dict set power_of $workload coverage $coverage
  if {$coverage < $min_annotated} {
    lappend failures [format "%s annotates %.1f%% of pins, below %.0f%%" $path [expr {100.0 * $coverage}] \
      [expr {100.0 * $min_annotated}]]
  }

  # Files read one after another must cover the same pins, or activity
  # left from the previous workload would be counted.
  if {$annotated_count eq ""} {
    set annotated_count $annotated
  } elseif {$annotated != $annotated_count} {
    lappend failures "$path annotates $annotated pins, the first file $annotated_count"
  }

  utl::redirectStringBegin
  report_power -format json -digits 6
  set power_text [utl::redirectStringEnd]
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp "\"$group\":\\s*\{\[^\}\]*\"total\":\\s*(\[-+0-9.eE\]+)" $power_text -> value]} {
      lappend failures "report_power gave no $group total for $workload"
      finish $check
    }
    dict set power_of $workload $group $value
  }
  set cells [expr {[dict get $power_of $workload Sequential] + [dict get $power_of $workload Combinational] +
                   [dict get $power_of $workload Clock]}]
  dict set power_of $workload cells $cells
}

# ============================================================================
# Report
# ============================================================================

set full [dict get $power_of full_load cells]
if {$full <= 0.0} {
  lappend failures "full-load standard-cell power is $full W"
  finish $check
}

puts ""
puts [format "%-14s %9s %11s %11s %11s %11s %11s %8s %8s" workload annotated \
  "seq mW" "comb mW" "clock mW" "cells mW" "macros mW" ratio limit]
foreach workload $workloads {
  set row [dict get $power_of $workload]
  set ratio [expr {[dict get $row cells] / $full}]
  set limit [expr {[dict exists $limits $workload] ? [dict get $limits $workload] : ""}]
  puts [format "%-14s %8.1f%% %11.3f %11.3f %11.3f %11.3f %11.3f %7.1f%% %8s" $workload \
    [expr {100.0 * [dict get $row coverage]}] \
    [expr {1e3 * [dict get $row Sequential]}] [expr {1e3 * [dict get $row Combinational]}] \
    [expr {1e3 * [dict get $row Clock]}] [expr {1e3 * [dict get $row cells]}] \
    [expr {1e3 * [dict get $row Macro]}] [expr {100.0 * $ratio}] \
    [expr {$limit eq "" ? "" : [format "%.0f%%" [expr {100.0 * $limit}]]}]]
  if {$limit ne "" && $ratio > $limit} {
    lappend failures [format "%s standard-cell power is %.1f%% of full load, above %.0f%%" $workload \
      [expr {100.0 * $ratio}] [expr {100.0 * $limit}]]
  }
}
finish $check
