# ----------------------------------------------------------------------------
# dump_layout.tcl    macro boxes and cell positions for the congestion map
# ----------------------------------------------------------------------------

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(LAYOUT) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $out [format "%s %s %.2f %.2f %.2f %.2f" $kind [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $out
