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
# the fixed coordinate and the axis along which the pins advance.
proc place_row {names layer axis fixed start step size} {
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
# Notch inner edge, x = 1040
# ============================================================================

# Pixel pins face the front end between the line buffers and the run table,
# with clk and rst_n at the top end of the edge.
set pixel_pins [concat [port_names pix_data*] [port_names pix_valid] \
                       [port_names pix_line_start] [port_names pix_frame_start]]
place_row $pixel_pins Metal3 y 1040 300.30 10.08 {1.0 0.3}
place_row {clk rst_n} Metal3 y 1040 740.04 20.16 {1.0 0.3}

# ============================================================================
# North edge, y = 2000
# ============================================================================

# Fabric side: clock and reset first, then the bus, over the fit and output
# units at the east end of the north arm.
set fabric_pins [concat {hclk hresetn} [port_names ahb_*]]
set stream_pins [port_names m_axis_*]
place_row $stream_pins Metal4 x 2000 1900.32 4.32 {0.3 1.0}
place_row $fabric_pins Metal4 x 2000 2200.32 4.32 {0.3 1.0}

# ============================================================================
# East edge, x = 2600
# ============================================================================

set test_pins [concat {test_mode} [port_names scan_*] [port_names mbist_*]]
place_row $test_pins Metal3 y 2600 820.26 4.20 {1.0 0.3}
