# ----------------------------------------------------------------------------
# power_pins.tcl    supply taps on the north TopMetal2 straps
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set layer [$tech findLayer TopMetal2]
set width [expr {[[$block getDieArea] xMax] - [[$block getDieArea] xMin]}]
set tap_length [expr {round(20.0 * $dbu)}]

# Five taps per rail at 0.1, 0.3, 0.5, 0.7 and 0.9 of the width, on the
# northmost TopMetal2 strap of each net. The chip's core ring feeds them.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set strap ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer || [$box isVia]} {
        continue
      }
      if {$strap eq "" || [$box yMax] > [$strap yMax]} {
        set strap $box
      }
    }
  }
  if {$strap eq ""} {
    error "power_pins: no TopMetal2 strap on $net_name"
  }

  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial

  foreach fraction {0.1 0.3 0.5 0.7 0.9} {
    set center [expr {round($fraction * $width)}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer \
      [expr {$center - $tap_length / 2}] [$strap yMin] \
      [expr {$center + $tap_length / 2}] [$strap yMax]
    $pin setPlacementStatus FIRM
  }
  puts "power_pins: $net_name taps on TopMetal2 y [expr {double([$strap yMin]) / $dbu}] to [expr {double([$strap yMax]) / $dbu}]"
}
