# ----------------------------------------------------------------------------
# macro_place.tcl    SRAM positions in the L by instance name
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_y0 [expr {double([$core yMin]) / $dbu}]

# Snap x to the 0.48 um site and y to the 3.78 um row, so that the cut rows
# beside every macro stay whole.
proc snap {value pitch origin} {
  expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

# ============================================================================
# Find the macros
# ============================================================================

# Each macro sits in a wrapper instance (u_lb0, u_strip_3 and so on); the
# wrapper name is the last hierarchy level above the macro.
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set path [split [$inst getName] {./}]
  set wrapper [lindex $path end-1]
  if {![regexp {^(u_lb[01]|u_rt|u_pt|u_strip_[0-8])$} $wrapper]} {
    error "macro_place: [$inst getName] ([$master getName]) has no known wrapper"
  }
  if {[dict exists $macros $wrapper]} {
    error "macro_place: two macros under $wrapper"
  }
  dict set macros $wrapper $inst
}
if {[dict size $macros] != 13} {
  error "macro_place: found [dict size $macros] macros, expected 13"
}

proc put {wrapper x y orientation} {
  upvar macros macros row_y0 row_y0
  set inst [dict get $macros $wrapper]
  set x [snap $x 0.48 0.0]
  set y [snap $y 3.78 $row_y0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "macro_place: %-10s %-32s %8.2f %8.2f %s" $wrapper [[$inst getMaster] getName] $x $y $orientation]
}

# ============================================================================
# Outline
# ============================================================================

# Height and notch from the die polygon; every position below is
# taken from these, so the macros follow the outline.
set die_x {}
set die_y {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  lappend die_x [expr {double([[$points get $i] getX]) / $dbu}]
  lappend die_y [expr {double([[$points get $i] getY]) / $dbu}]
}
set die_height  [tcl::mathfunc::max {*}$die_y]
set notch_east  [lindex [lsort -real -unique $die_x] 1]
set notch_north [lindex [lsort -real -unique $die_y] 1]

# ============================================================================
# East arm
# ============================================================================

# Line buffers on the south edge, mirrored so their pins face north to the
# front end. Run table and parent table hang 20 um below the notch top with
# pins south, the parent table 120 um west of the run table. The outer 2P
# macros sit flush with the core edges, because a sliver of rows beside them
# would get no TopMetal1 strap.
set two_port_width  685.49
set two_port_height 219.77
set parent_width    236.8
set parent_height   118.78
set core_margin [expr {double([$core xMin]) / $dbu}]
set core_west   [expr {ceil(($notch_east + $core_margin) / 0.48) * 0.48}]
set core_east   [expr {double([$core xMax]) / $dbu}]
set east_x      [expr {floor(($core_east - $two_port_width) / 0.48) * 0.48}]
set table_top   [expr {$notch_north - 20.0}]

put u_lb0 $core_west $row_y0 MX
put u_lb1 $east_x    $row_y0 MX
put u_rt  $east_x [expr {$table_top - $two_port_height}] R0
put u_pt  [expr {$east_x - 120.0 - $parent_width}] [expr {$table_top - $parent_height}] R0

# ============================================================================
# North arm strips
# ============================================================================

# Two columns, 160 um from the west edge and a 320 um corridor apart, above
# a band of 10% of the height at the bend. Strips face in pairs: the lower
# one mirrored with pins up, the upper one upright with pins down, around a
# 140 um channel for the two lanes. Backs of neighbouring pairs are 40 um
# apart. Run 19's global route, with an 80 um margin, a 160 um corridor and
# a band of 5%, filled the margin and the corridor to their capacity, sent
# 761 nets across strips and 948 units of overflow into the notch below the
# band (runs/route_5.rst, runs/route_6.rst).
set strip_width  784.48
set strip_height 118.78
set channel      140.0
set back_gap     40.0
set margin       160.0
set corridor     320.0
set band         [expr {0.10 * $die_height}]

set strip_floor [expr {$notch_north + $band}]
set column_x0   $margin
set column_x1   [expr {ceil(($margin + $strip_width + $corridor) / 0.48) * 0.48}]
set pair_pitch  [expr {2 * $strip_height + $channel + $back_gap}]
foreach {column x count} [list 0 $column_x0 5 1 $column_x1 4] {
  for {set k 0} {$k < $count} {incr k} {
    set index [expr {$column == 0 ? $k : 5 + $k}]
    set pair  [expr {$k / 2}]
    set base  [expr {$strip_floor + $pair * $pair_pitch}]
    if {$k % 2 == 0} {
      put u_strip_$index $x $base MX
    } else {
      put u_strip_$index $x [expr {$base + $strip_height + $channel}] R0
    }
  }
}

# ============================================================================
# Strip field blockages
# ============================================================================

# The strips block Metal1 to Metal4, so a cell placed between the backs of
# two pairs, or in the corridor, has wires that cross a strip to reach its
# neighbours. The back gaps hold no pins and take no cells at all. The
# corridor is kept for the lane, clock and read wires: global placement
# leaves it empty, and repair buffers may still go there.
set halo [expr {round(10.0 * $dbu)}]
foreach {below above} {1 2  3 4  6 7} {
  set lower [[dict get $macros u_strip_$below] getBBox]
  set upper [[dict get $macros u_strip_$above] getBBox]
  odb::dbBlockage_create $block [expr {[$lower xMin] - $halo}] [$lower yMax] \
    [expr {[$lower xMax] + $halo}] [$upper yMin]
}

set west_column [[dict get $macros u_strip_0] getBBox]
set east_column [[dict get $macros u_strip_5] getBBox]
set east_top    [[dict get $macros u_strip_8] getBBox]
set corridor [odb::dbBlockage_create $block \
  [expr {[$west_column xMax] + $halo}] [expr {[$west_column yMin] - $halo}] \
  [expr {[$east_column xMin] - $halo}] [expr {[$east_top yMax] + $halo}]]
$corridor setSoft

# ============================================================================
# Halos
# ============================================================================

# Keep standard cells 10 um off every macro, so pin access and the grid
# vias over the macro edges have room.
dict for {wrapper inst} $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  $inst setPlacementStatus FIRM
}
