# ----------------------------------------------------------------------------
# check_place.tcl    constraint, macro and supply checks after placement
# ----------------------------------------------------------------------------

set results $::env(RESULTS_DIR)
set mode    $::env(CHECK_MODE)
set failures {}

read_db $results/3_place.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Liberty of the slow corner
# ============================================================================

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macro_masters} {
    lappend macro_masters [$master getName]
  }
}
foreach name $macro_masters {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib
}

# ============================================================================
# Constraints of the mode
# ============================================================================

# Names that match nothing only warn in OpenSTA, so the log of read_sdc is
# searched for them.
utl::redirectStringBegin
read_sdc constraints/$mode.sdc
set sdc_log [utl::redirectStringEnd]
puts $sdc_log
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|matches nothing|STA-0366|STA-0367|STA-0368|STA-0369} $line]} {
    lappend failures "sdc: $line"
  }
}

utl::redirectStringBegin
check_setup -verbose
set setup_log [string trim [utl::redirectStringEnd]]
puts $setup_log
if {$setup_log ne ""} {
  lappend failures "check_setup reports problems in mode $mode"
}

# ============================================================================
# Macros and supplies
# ============================================================================

# Checked once, with the functional mode.
if {$mode eq "func"} {
  set die   [$block getDieArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set outline {}
  set points [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$points size]} {incr i} {
    lappend outline [expr {double([[$points get $i] getX]) / $dbu}] [expr {double([[$points get $i] getY]) / $dbu}]
  }

  proc inside_outline {x y outline} {
    set inside 0
    set count [expr {[llength $outline] / 2}]
    for {set i 0; set j [expr {$count - 1}]} {$i < $count} {set j $i; incr i} {
      lassign [lrange $outline [expr {2 * $i}] [expr {2 * $i + 1}]] xi yi
      lassign [lrange $outline [expr {2 * $j}] [expr {2 * $j + 1}]] xj yj
      if {($yi > $y) != ($yj > $y) && $x < ($xj - $xi) * ($y - $yi) / double($yj - $yi) + $xi} {
        set inside [expr {!$inside}]
      }
    }
    return $inside
  }

  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend failures "macro $name is not placed"
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    set center_x [expr {($x0 + $x1) / 2}]
    set center_y [expr {($y0 + $y1) / 2}]
    foreach {x y} [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1 $center_x $center_y] {
      set probe_x [expr {$x + ($x < $center_x ? 0.001 : -0.001)}]
      set probe_y [expr {$y + ($y < $center_y ? 0.001 : -0.001)}]
      if {![inside_outline $probe_x $probe_y $outline]} {
        lappend failures "macro $name reaches outside the die at ($x, $y)"
        break
      }
    }
    foreach {vx vy} $outline {
      if {$vx > $x0 && $vx < $x1 && $vy > $y0 && $vy < $y1} {
        lappend failures "macro $name covers the die corner ($vx, $vy)"
      }
    }
    lassign [$inst getLocation] lx ly
    if {$lx % $grid != 0 || $ly % $grid != 0} {
      lappend failures "macro $name is off the manufacturing grid"
    }
  }

  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
  puts "check_place: [llength $macros] macros"

  # Supply pins
  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supplies
        if {$open_supplies <= 10} {
          lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "check_power_grid $net: $message"
    }
  }

  write_def $results/3_place.def

  # Placed timing at the slow corner
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns
}

# ============================================================================
# Verdict
# ============================================================================

foreach failure $failures {
  puts "check_place: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "check_place: mode $mode passed"
