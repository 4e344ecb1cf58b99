# ----------------------------------------------------------------------------
# eco.tcl    timing repair on the routed database
# ----------------------------------------------------------------------------

# Nothing after global routing resizes or buffers a net once its detour is
# known: on run 21 the worst path took 8.9 ns through four single-drive
# gates on about 0.22 pF each, and 591 pins broke the slew limit at the slow
# corner (runs/route_7.rst). This stage repairs the routed database on its
# extracted parasitics and routes the changed nets again. In order: the
# clock leaf drivers that give a slow edge are sized up, the drivers of
# routed detours get a buffer, then design repair, setup repair by sizing,
# hold repair and the hold endpoints that it leaves; only the new and
# resized cells are legalized, and only the nets that changed are routed
# again, with one more round of antenna repair.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]


proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance
}

# ============================================================================
# Extraction
# ============================================================================

# The extracted parasitics reach timing only through a SPEF. Placement
# estimates come first, so that a net that repair changes is estimated from
# its pins while every other net keeps its extracted values. With
# global-route estimates, each change routed its net again at once, and on
# run 21's routed database that stopped setup repair with GRT-0228 (an
# edge usage of 65535 against 3400) after 270 iterations (trial 22e).
proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

estimate_parasitics -placement
eco_extract 5_2_eco_before
eco_report "routed, extracted"

# ============================================================================
# Placement and connection snapshot
# ============================================================================

# An instance's master, place and orientation, and a net's pins, so that
# the nets that repair touched can be found afterwards.
proc eco_snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set state inst:[$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set state net:[$net getName] [lsort $pins]
  }
  return $state
}

set before [eco_snapshot]

# ============================================================================
# Repair
# ============================================================================

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Clock leaf drivers. The tree's balancing cells (sg13g2_buf_2 and
# sg13g2_buf_4) were sized for the wire that placement estimated. Where the
# route led a leaf net round a strip, the register clock pins behind it see
# a slow edge and come late: on run 23 sums[223] of the run expansion took
# its clock edge at 1.52 ns of slew from an sg13g2_buf_4 on 0.58 pF, 2.4
# ns after the mean, and the worst hold miss, the clock slew miss and the
# shift port skew all ended there (runs/route_9.rst). repair_design leaves
# clock nets alone, so each buffer that drives such a pin is made an
# sg13g2_buf_16 here; a driver that is a clock gate or a delay cell is
# counted and left. The limit is read at the slow corner, where slews are
# longest, against the typical corner's 150 ps of the clock section.
proc ::eco_clock_drivers {limit} {
  set drivers [dict create]
  set slow 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {![string is double -strict $slew] || $slew <= $limit} {
      continue
    }
    incr slow
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set swapped 0
  set left {}
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set master [get_name [get_lib_cells -of_objects $cell]]
    if {[regexp {^sg13g2_buf_(1|2|4|8)$} $master]} {
      replace_cell $cell sg13g2_buf_16
      incr swapped
    } elseif {$master ne "sg13g2_buf_16"} {
      lappend left "$name ($master)"
    }
  }
  puts "eco: $slow clock pins above [format %.3f $limit] ns of slew, [dict size $drivers] drivers, $swapped made sg13g2_buf_16"
  if {[llength $left]} {
    puts "eco: drivers left as they are: [lrange $left 0 19]"
  }
}
::eco_clock_drivers 0.200
# A swapped master leaves the parasitics in a state that repair_design
# refuses (EST-0104, on run 23's routed database): the estimates and the
# extracted values are read again, and the wires are unchanged.
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/5_2_eco_before.spef
eco_report "after clock driver sizing"

# Drivers of routed detours. The placer and every repair before this stage
# estimate a net from its pins, and a net that the route led round a strip
# or a crowded region is then far longer than its pins say: on run 23 a
# sg13g2_o21ai_1 drove 0.17 pF at 2.5 ns of slew (2.0 ns of delay) on the
# worst setup path, and _392356_/A took 3.78 ns of slew from an
# sg13g2_o21ai_1 whose two loads lie 280 um apart on a wire of 1,305 um.
# repair_design re-estimates each net that it looks at from its pins, so
# it does not see these (trial 23e, first attempt). Each data net whose
# driver or any load sees more than the limit of slew on the extracted
# parasitics gets an sg13g2_buf_8 at its driver, which then drives the
# routed wire; the driver keeps a short net to the buffer.
proc ::eco_detour_drivers {limit} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster sg13g2_buf_8]
  # The clock nets: from the clock ports through buffers, inverters, delay
  # cells and the clock inputs of clock gates
  set clock_nets [dict create]
  set queue {}
  foreach port {clk hclk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $clock_nets [$net getName]]} {
      continue
    }
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set pass [expr {[regexp {^sg13g2_(buf|inv|dlygate4sd)} [$master getName]] && [[$iterm getMTerm] getName] eq "A"}]
      if {!$pass && [regexp {^sg13g2_s?lgcp} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set pass 1
      }
      if {!$pass} {
        continue
      }
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  # Nets with a pin above the limit, read pin by pin from the timer
  set slow_nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {[string is double -strict $slew] && $slew > $limit} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          dict set slow_nets [get_full_name $net] 1
        }
        break
      }
    }
  }
  set picked {}
  foreach name [dict keys $slow_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]
        || [dict exists $clock_nets $name] || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads == 0} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {[string match sg13g2_tie* [$master getName]] || [regexp {^sg13g2_buf_(8|16)$} [$master getName]]} {
      continue
    }
    lappend picked [list $net $driver]
  }
  puts "eco: [dict size $slow_nets] nets with a pin above [format %.2f $limit] ns of slew, [llength $picked] of them data nets with a driver to buffer"
  set count 0
  set names {}
  foreach entry $picked {
    lassign $entry net driver
    lappend names [$net getName]
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inst [odb::dbInst_create $block $buffer eco_detour_buf_$count]
    set short [odb::dbNet_create $block eco_detour_net_$count]
    $driver disconnect
    $driver connect $short
    [$inst findITerm A] connect $short
    [$inst findITerm X] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
  }
  puts "eco: [dict size $clock_nets] clock nets left out"
  puts "eco: $count nets above [format %.2f $limit] ns of slew on the route, each given an sg13g2_buf_8 at its driver"
  return $names
}
# The buffered nets' extracted sections name a driver pin that has left
# them, so they are taken out of the SPEF, and the timer estimates them from
# their pins; every other net keeps its extracted values. Without a fresh
# estimate and SPEF, repair_design stopped with EST-0104 (inconsistent
# parasitics) after these edits (trial 23e).
set detour_nets [::eco_detour_drivers 0.80]
set names_file $::env(RESULTS_DIR)/5_2_eco_detour_nets.txt
set handle [open $names_file w]
puts $handle [join $detour_nets \n]
close $handle
puts [exec python3 $::env(CENTROIDER_ROOT)/scripts/flow/spef_drop_nets.py \
  $::env(RESULTS_DIR)/5_2_eco_before.spef $names_file $::env(RESULTS_DIR)/5_2_eco_detour.spef]
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/5_2_eco_detour.spef
eco_report "after detour drivers"

repair_design_helper
eco_report "after design repair"

# Setup repair sizes gates and swaps pins only. With buffering as well,
# it spent 25 minutes on run 23's routed database putting buffers onto the
# enable of one clock gate (_478679_/GATE) and taking them off again, and
# ended at -1.14 ns from -1.30 ns with TNS 64 ns worse (trial 23e). Hold
# repair makes at most three passes over the failing endpoints (its
# iteration bound is checked only between passes), with 20 ps of margin
# for the difference between this extraction and sign-off's.
repair_timing -setup -setup_margin 0 -repair_tns $::env(CENTROIDER_REPAIR_TNS_PERCENT) \
  -max_iterations 300 -match_cell_footprint -skip_buffering -skip_buffer_removal \
  -skip_gate_cloning -verbose
eco_report "after setup repair"

repair_timing -hold -hold_margin 0.02 -max_passes 3 -match_cell_footprint -verbose
eco_report "after hold repair"

# Hold endpoints that repair_timing leaves (flow/hold_cells.tcl)
source $::env(CENTROIDER_ROOT)/flow/hold_cells.tcl
::hold_delay_cells eco 0.02 0.8 3000
eco_report "after the hold endpoints that repair left"

# Only new and resized cells are legalized: every other placed cell is
# locked around the detailed placement. Legalizing all of them moved cells
# up to 164 um on run 23's routed database, left their wires on top of
# other cells' pins and started the detailed route with over a million
# violations (trial 23e, first attempt).
set locked {}
foreach inst [$block getInsts] {
  set key inst:[$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $key]} {
    continue
  }
  if {[lindex [dict get $before $key] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] unchanged cells locked for legalization"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Wires
# ============================================================================

# The nets that gained or lost a pin, or have a pin on a cell that moved or
# changed size, are counted for the log.
set after [eco_snapshot]
set touched [dict create]
dict for {key value} $after {
  if {[dict exists $before $key] && [dict get $before $key] eq $value} {
    continue
  }
  lassign [split $key :] kind name
  if {$kind eq "net"} {
    dict set touched $name 1
  } else {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
}
# Every signal wire is taken out and the whole design is routed again from
# a new global route. With the wires of the untouched nets kept, the
# router assigned tracks to every net all the same and stood at 834,294
# violations at 60% of its first pass, where a route from nothing ends
# that pass at 55,358 (trial 23e on run 23's routed database).
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets touched, $destroyed wires taken out"

# The guides come from a full global route. An incremental one, opened
# around the repairs, stopped setup repair on run 21's routed database
# with GRT-0228 and, with placement estimates, GRT-0703 (a pin with no
# route segment) after 160 iterations (trial 22e).
# As in the flow's own global route stage: pin access first, then the
# route with its congestion table in the log.
pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ============================================================================
# Detailed route
# ============================================================================

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
detailed_route {*}$route_args

if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
eco_extract 5_2_eco_after
eco_report "after the new route, extracted"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
