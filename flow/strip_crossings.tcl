# ----------------------------------------------------------------------------
# strip_crossings.tcl    cells moved to the side of a strip that their nets need
# ----------------------------------------------------------------------------

# The strips block Metal1 to Metal4, and Metal5 runs east-west, so no wire
# crosses a strip north-south: a net with pins on both sides of a strip is
# routed out of its channel at one end of the strip column and back. The
# placer and the tree builder do not see this. On run 29 (the label pool
# RTL), the first global route of the placement had no overflow, and that
# of the built tree 1,658, from 124 leaf and 162 tree nets with pins on
# both sides of a strip away from its column's ends; after the tree's
# repairs it was 3,333, 2,198 of it in tiles over strips 5 and 6 without
# routing capacity. The moves below took the built tree's route to 78
# (runs/route_14.rst).
#
# Each column of strips is cut by its strips into open bands (the channels
# between facing strips, the band south of the column and the field north
# of it; the 40 um back gaps hold no cells). A net's detour is, for each pin
# in a band other than its driver's band, the way out to the nearer end of
# the column and back, less the straight distance. A cell whose move to the
# next open band north or south, at the same x, shortens the summed detour
# of its nets by more than a threshold is moved there; the caller legalizes
# (detailed_placement). A pin on a strip counts in the band its edge faces.
#
# ::strip_crossings LABEL PASSES [move]  prints LABEL's summary and returns
# the number of cells moved; with "report" instead of "move" it only counts.

namespace eval ::strip_x {
  variable columns {}
  variable min_gain_um 20.0
  variable min_band_um 60.0
  variable clearance_um 12.0
}

# Columns from the strip macros' boxes: each a dict of x0 x1 (um) and its
# open bands, each {y0 y1} in um, south to north.
proc ::strip_x::build {} {
  variable columns
  variable min_band_um
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set core_y1 [expr {[$core yMax] / double($dbu)}]
  set by_x [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_strip_*.u_macro [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set key [$box xMin]
    dict lappend by_x $key [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getName]]
  }
  if {[dict size $by_x] == 0} {
    error "strip_crossings: no strip macros found"
  }
  set columns {}
  dict for {key strips} $by_x {
    set strips [lsort -real -index 2 $strips]
    set x0 [lindex $strips 0 0]
    set x1 [lindex $strips 0 1]
    set bands {}
    set strip_boxes {}
    set y $core_y0
    foreach strip $strips {
      lassign $strip sx0 sx1 sy0 sy1
      lappend strip_boxes [list $sy0 $sy1]
      if {$sy0 - $y >= $min_band_um} {
        lappend bands [list $y $sy0]
      }
      set y $sy1
    }
    if {$core_y1 - $y >= $min_band_um} {
      lappend bands [list $y $core_y1]
    }
    lappend columns [dict create x0 $x0 x1 $x1 bands $bands strips $strip_boxes]
  }
  puts "strip_crossings: [llength $columns] strip columns"
  foreach column $columns {
    puts [format "strip_crossings:   x %.1f to %.1f, open bands %s" [dict get $column x0] [dict get $column x1] \
      [join [lmap b [dict get $column bands] {format "%.0f-%.0f" {*}$b}] " "]]
  }
}

# Band of a point: {column band} or {} outside every column's x range. A
# point inside a strip takes the band that the nearer strip edge faces.
proc ::strip_x::band_of {x y} {
  variable columns
  set c 0
  foreach column $columns {
    if {$x >= [dict get $column x0] && $x <= [dict get $column x1]} {
      foreach strip [dict get $column strips] {
        lassign $strip sy0 sy1
        if {$y > $sy0 && $y < $sy1} {
          set y [expr {$y - $sy0 < $sy1 - $y ? $sy0 - 1.0 : $sy1 + 1.0}]
          break
        }
      }
      set b 0
      foreach band [dict get $column bands] {
        lassign $band y0 y1
        if {$y >= $y0 - 0.5 && $y <= $y1 + 0.5} {
          return [list $c $b]
        }
        incr b
      }
      return [list $c -1]
    }
    incr c
  }
  return {}
}

# Detour in um between two points of one column in different bands
proc ::strip_x::detour {column xa xb} {
  set x0 [dict get $column x0]
  set x1 [dict get $column x1]
  set around [expr {min($xa + $xb - 2 * $x0, 2 * $x1 - $xa - $xb)}]
  expr {max(0.0, $around - abs($xa - $xb))}
}

# Net cost from its pin records {key band x is_driver}: detour of each pin
# that lies in another band of the driver's column
proc ::strip_x::net_cost {pins} {
  variable columns
  set driver {}
  foreach pin $pins {
    if {[lindex $pin 3]} {
      set driver $pin
      break
    }
  }
  if {$driver eq ""} {
    set driver [lindex $pins 0]
  }
  set dband [lindex $driver 1]
  if {$dband eq "" || [lindex $dband 1] < 0} {
    return 0.0
  }
  set column [lindex $columns [lindex $dband 0]]
  set dx [lindex $driver 2]
  set cost 0.0
  foreach pin $pins {
    set band [lindex $pin 1]
    if {$band eq "" || [lindex $band 0] != [lindex $dband 0] || [lindex $band 1] < 0} {
      continue
    }
    if {[lindex $band 1] != [lindex $dband 1]} {
      set cost [expr {$cost + [detour $column $dx [lindex $pin 2]]}]
    }
  }
  return $cost
}

proc ::strip_x::iterm_point {iterm dbu} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc ::strip_crossings {label passes {mode move}} {
  variable ::strip_x::columns
  ::strip_x::build
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set fanout_cap 64

  # Pin records of every signal net with pins in a column's band
  set net_pins [dict create]
  set inst_nets [dict create]
  set inst_pos [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > $fanout_cap} {
      continue
    }
    set pins {}
    set in_band 0
    foreach iterm $iterms {
      set inst [$iterm getInst]
      set key [$inst getId]
      lassign [::strip_x::iterm_point $iterm $dbu] x y
      set band [::strip_x::band_of $x $y]
      if {$band ne "" && [lindex $band 1] >= 0} {
        incr in_band
      }
      lappend pins [list $key $band $x [$iterm isOutputSignal]]
    }
    if {$in_band < 2} {
      continue
    }
    set name [$net getId]
    dict set net_pins $name $pins
    foreach pin $pins {
      dict lappend inst_nets [lindex $pin 0] $name
    }
  }
  set net_cost [dict create]
  set total 0.0
  set crossing 0
  dict for {name pins} $net_pins {
    set cost [::strip_x::net_cost $pins]
    dict set net_cost $name $cost
    set total [expr {$total + $cost}]
    if {$cost > 0} {
      incr crossing
    }
  }
  puts [format "strip_crossings: %s: %d nets with pins in two or more bands of a column, summed detour %.0f um" \
    $label $crossing $total]
  if {$mode ne "move"} {
    return 0
  }

  set moved 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set pass_moved 0
    dict for {key names} $inst_nets {
      set cost 0.0
      foreach name $names {
        set cost [expr {$cost + [dict get $net_cost $name]}]
      }
      if {$cost < $::strip_x::min_gain_um} {
        continue
      }
      set inst [odb::dbInst_getInst $block $key]
      if {[$inst isFixed] || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "LOCKED"} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set band [::strip_x::band_of $x $y]
      if {$band eq "" || [lindex $band 1] < 0} {
        continue
      }
      lassign $band c b
      set bands [dict get [lindex $columns $c] bands]
      set best_gain $::strip_x::min_gain_um
      set best {}
      foreach nb [list [expr {$b - 1}] [expr {$b + 1}]] {
        if {$nb < 0 || $nb >= [llength $bands]} {
          continue
        }
        lassign [lindex $bands $nb] y0 y1
        set ny [expr {$nb < $b ? $y1 - $::strip_x::clearance_um : $y0 + $::strip_x::clearance_um}]
        set new_cost 0.0
        set new_pins [dict create]
        foreach name $names {
          set pins {}
          foreach pin [dict get $net_pins $name] {
            if {[lindex $pin 0] == $key} {
              lset pin 1 [list $c $nb]
            }
            lappend pins $pin
          }
          dict set new_pins $name $pins
          set new_cost [expr {$new_cost + [::strip_x::net_cost $pins]}]
        }
        set gain [expr {$cost - $new_cost}]
        if {$gain > $best_gain} {
          set best_gain $gain
          set best [list $nb $ny $new_pins]
        }
      }
      if {$best eq ""} {
        continue
      }
      lassign $best nb ny new_pins
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      $inst setLocation [$box xMin] [expr {round($ny * $dbu - $height / 2.0)}]
      dict for {name pins} $new_pins {
        dict set net_pins $name $pins
        dict set net_cost $name [::strip_x::net_cost $pins]
      }
      incr pass_moved
    }
    set total 0.0
    set crossing 0
    dict for {name cost} $net_cost {
      set total [expr {$total + $cost}]
      if {$cost > 0} {
        incr crossing
      }
    }
    puts [format "strip_crossings: %s pass %d: %d cells moved, %d nets across bands, summed detour %.0f um" \
      $label $pass $pass_moved $crossing $total]
    incr moved $pass_moved
    if {$pass_moved == 0} {
      break
    }
  }
  return $moved
}
