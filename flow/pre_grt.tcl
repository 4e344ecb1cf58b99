# ----------------------------------------------------------------------------
# pre_grt.tcl    clock net rules cleared before global route
# ----------------------------------------------------------------------------

# No clock net may carry a non-default rule into global routing: the router
# gives such rules up a few nets at a time, each time after a full round of
# congestion iterations (run 12). The tree is built without them; any rule
# that is left is taken off here, and the count is printed.
set ndr_cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] != "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_cleared
  }
}
puts "pre_grt: non-default rules taken off $ndr_cleared nets"

# ============================================================================
# Incremental global routes
# ============================================================================

# The stock global route stage ends with an incremental route (power
# recovery, even when it is off) whose -end_incremental call does not pass
# -allow_congestion, and the router's flag is set anew on each call, so that
# stage fails with GRT-0116 once the full route has finished with overflow
# (seen on run 18's tree). Every incremental end call gets the flag here; the
# overflow itself stays in the congestion report.
if {[info commands ::centroider_global_route_stock] eq ""} {
  rename ::global_route ::centroider_global_route_stock
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::centroider_global_route_stock {*}$args]
  }
  puts "pre_grt: incremental global routes allow congestion"
}

# Metal3 keeps 70% of its tracks for global routing here, where the
# floorplan's fastroute.tcl gives it 50% for the stages before. The pair
# channels between facing strips reach the rest of the block only through
# their two ends, and those ends are short of east-west tracks: on run
# 29b's tree the first global route had an overflow of 1,230 at 0.5 (55 of
# its nets crossing strips 5 and 6 over tiles without capacity, since the
# way round through the channel ends was full) and none at 0.3, in 1 min
# 46 s against 7 min 45 s (trial 29a, runs/route_14.rst).
set_global_routing_layer_adjustment Metal3 0.3
puts "pre_grt: Metal3 global-route adjustment 0.3"

# ============================================================================
# SRAM antenna diodes
# ============================================================================

# The SRAM abstracts carry no antenna data, so check_antennas cannot judge a
# net that crosses a macro's edge, and the macro's own wire can take up to
# 41% of the ratio. Each SRAM input gets a diode outside the halo facing its
# pin, and each gate that an SRAM output drives gets one beside it, before
# the route, since a new route moves such faults to other nets.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set offset [expr {round(11.0 * $dbu)}]
set ::sram_diode_count 0

proc ::add_sram_diode {block master net x y} {
  set inst [odb::dbInst_create $block $master "sram_diode_$::sram_diode_count"]
  incr ::sram_diode_count
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set sram_inputs 0
set sram_sinks  0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }

    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set edges [list \
        [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north \
        [expr {$x - [$box xMin]}] west  [expr {[$box xMax] - $x}] east]
      set side [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
      switch $side {
        south { set y [expr {[$box yMin] - $offset}] }
        north { set y [expr {[$box yMax] + $offset}] }
        west  { set x [expr {[$box xMin] - $offset}] }
        east  { set x [expr {[$box xMax] + $offset}] }
      }
      ::add_sram_diode $block $diode $net $x $y
      incr sram_inputs
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        set gate [$sink getInst]
        if {![$sink isInputSignal] || [[$gate getMaster] isBlock]} {
          continue
        }
        set location [$gate getLocation]
        ::add_sram_diode $block $diode $net [lindex $location 0] [lindex $location 1]
        incr sram_sinks
      }
    }
  }
}
puts "pre_grt: $::sram_diode_count SRAM diodes ($sram_inputs macro inputs, $sram_sinks gates on macro outputs)"

set pad [expr {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] ? $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0}]
set_placement_padding -global -left $pad -right $pad
global_connect
detailed_placement
check_placement -verbose
