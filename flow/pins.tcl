# ----------------------------------------------------------------------------
# pins.tcl    signal pins on three edges of the L
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_order {names} {
  lsort -dictionary $names
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  pin_order $names
}

# Spread names along one edge from start, step um apart. The edge is given by
# the fixed coordinate and the axis along which the pins advance; inward is
# the sign of the step into the die. The pin's centre sits half its depth
# inside, because a pin centred on the edge is half outside the die, which
# the global router reports (GRT-0036).
proc place_row {names layer axis fixed inward start step size} {
  set depth [expr {$axis eq "x" ? [lindex $size 1] : [lindex $size 0]}]
  set fixed [expr {$fixed + $inward * $depth / 2.0}]
  set position $start
  foreach name $names {
    if {$axis eq "x"} {
      set location [list $position $fixed]
    } else {
      set location [list $fixed $position]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $step}]
  }
}

# ============================================================================
# Outline
# ============================================================================

set die_x {}
set die_y {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  lappend die_x [expr {double([[$points get $i] getX]) / $dbu}]
  lappend die_y [expr {double([[$points get $i] getY]) / $dbu}]
}
set die_width   [tcl::mathfunc::max {*}$die_x]
set die_height  [tcl::mathfunc::max {*}$die_y]
set notch_east  [lindex [lsort -real -unique $die_x] 1]
set notch_north [lindex [lsort -real -unique $die_y] 1]

# Pins start on a routing track: Metal3 every 0.42 um in y, Metal4 every
# 0.48 um in x.
proc on_track {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

# ============================================================================
# Notch inner edge
# ============================================================================

# Pixel pins face the front end between the line buffers and the run table,
# with clk and rst_n near the top end of the edge.
set pixel_pins [concat [port_names pix_data*] [port_names pix_valid] \
                       [port_names pix_line_start] [port_names pix_frame_start]]
set pixel_start [on_track [expr {0.375 * $notch_north}] 0.42]
set clock_start [on_track [expr {0.925 * $notch_north}] 0.42]
place_row $pixel_pins Metal3 y $notch_east 1 $pixel_start 10.08 {1.0 0.3}
place_row {clk rst_n} Metal3 y $notch_east 1 $clock_start 20.16 {1.0 0.3}

# ============================================================================
# North edge
# ============================================================================

# Fabric side: the stream, then clock, reset and the bus, over the fit and
# output units in the east half of the north arm.
set fabric_pins [concat {hclk hresetn} [port_names ahb_*]]
set stream_pins [port_names m_axis_*]
set stream_start [on_track [expr {0.73 * $die_width}] 0.48]
set fabric_start [on_track [expr {0.846 * $die_width}] 0.48]
place_row $stream_pins Metal4 x $die_height -1 $stream_start 4.32 {0.3 1.0}
place_row $fabric_pins Metal4 x $die_height -1 $fabric_start 4.32 {0.3 1.0}

# ============================================================================
# East edge
# ============================================================================

set test_pins [concat {test_mode} [port_names scan_*] [port_names mbist_*]]
set test_start [on_track [expr {$notch_north + 20.0}] 0.42]
place_row $test_pins Metal3 y $die_width -1 $test_start 4.20 {1.0 0.3}
