# ----------------------------------------------------------------------------
# eco_repair.tcl    repairs on the routed database, before its new route
# ----------------------------------------------------------------------------

# Sourced by flow/post_drt.tcl inside the detailed router's session, and by
# scripts/flow/eco_repair_trial.tcl and scripts/flow/eco_second_trial.tcl
# in sessions of their own, which stop before routing. The procedures time
# the design on its own extraction, repair slew and load, setup, hold,
# scan hold and clock slew, and legalize only the cells that the repairs
# added or resized. ::eco_repair is the first round, on the first detailed
# route, and ::eco_second_round the second, on the route of the first
# round's changes. The caller opens the incremental global route before
# each round and closes it after.
#
# The repairs follow run 32's sign-off misses (runs/route_16.rst): setup
# at 20 endpoints in u_accum.u_expand (-0.477 ns), hold at 88, 105 and 246
# endpoints at the slow, typical and fast corners (-0.435 ns, at SRAM
# address pins), shift hold at scan data pins (-0.223 ns), one slew and
# four capacitance pins at SRAMs, and 21 register clock pins over the
# 150 ps clock slew limit at the typical corner (worst 291 ps).

# Timing on the design's own extraction, in the conditions of sign-off:
# the kit's extraction rules, 20 ohm a cut on Via1 to Via4 (the platform's
# setRC.tcl sets 2), and the capacitance at 1.12 times for the slow corner
# and 0.88 times for the fast one. With the platform's rules and cuts, run
# 32's routed database read setup -0.01 ns at the slow corner where
# sign-off read -0.477 ns. The extracted values reach the timer only
# through a SPEF; placement estimates are set first, so that a net that a
# repair changes is estimated from its pins while every other net keeps
# its extracted values.
#
# The extraction runs in a session of its own on a copy of the database
# (flow/extract_spef.tcl), because extract_parasitics rewrites the wires
# that it reads and drops the router's patches. In the router's session it
# left run 35's route with 28,674 shapes under the minimum area on Metal2
# to Metal4 and 7 notches, which the router's own check had not reported.
# The router's wire entries are counted before and after, and a change
# stops the stage (scripts/flow/extract_wires_probe.tcl shows the guard
# stopping an extraction in the router's session).
#
# The corners are scaled as sign-off scales them, by the C_UNIT line of a
# copy of one raw SPEF. adjust_rc is not used: its factors count from the
# extraction, and the extractor keeps the last factor for the next
# extraction in the session, so that run 33's second extraction in the
# router's session was timed at 1.43 times the capacitance at the slow
# corner (setup -2.04 ns, where sign-off read -0.763 ns).
set ::eco_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
proc ::eco_wire_entries {} {
  set entries 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr entries [$wire count]
    }
  }
  return $entries
}

proc ::eco_extract_spef {copy spef} {
  set ::env(EXTRACT_DB)    $copy
  set ::env(EXTRACT_RULES) $::eco_rules
  set ::env(EXTRACT_SPEF)  $spef
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(CENTROIDER_ROOT)/flow/extract_spef.tcl \
    > [file rootname $copy].log 2>@1
}

proc ::eco_extract {name} {
  estimate_parasitics -placement
  set tech [ord::get_db_tech]
  foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
  set wires [::eco_wire_entries]

  set copy $::env(RESULTS_DIR)/${name}_extract.odb
  set raw $::env(RESULTS_DIR)/${name}.spef
  write_db $copy
  ::eco_extract_spef $copy $raw
  file delete $copy

  if {[::eco_wire_entries] != $wires} {
    error "eco: the router's wires changed in the extraction for $name ($wires entries before, [::eco_wire_entries] after)"
  }
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set spef $::env(RESULTS_DIR)/${name}_$corner.spef
    exec sed -e "0,/^\\*C_UNIT /s/^\\*C_UNIT .*/*C_UNIT $factor PF/" $raw > $spef
    if {[catch {exec grep -m1 -x "\\*C_UNIT $factor PF" $spef}]} {
      error "eco: no C_UNIT line scaled in $spef"
    }
    read_spef -corner $corner $spef
  }
  file delete $raw
}

proc ::eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  foreach scene {slow fast} {
    if {[catch {report_check_types -scenes $scene -max_delay -min_delay -format slack_only} err]} {
      puts "eco:   no slack by scene: $err"
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout
  set over [::eco_clock_slew_pins $::eco_clock_slew]
  puts "eco:   clock pins over [format %.3f $::eco_clock_slew] ns: [llength $over]"
  foreach item [lrange $over 0 9] {
    lassign $item name slew pin
    set net [get_nets -quiet -of_objects $pin]
    puts "eco:     $name [format %.3f $slew] ns on [expr {$net eq {} ? {?} : [get_full_name $net]}]"
  }
}

# Register clock pins whose slowest slew exceeds the given value (ns)
proc ::eco_clock_slew_pins {limit} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      lappend over [list [get_full_name $pin] $slew $pin]
    }
  }
  return [lsort -real -decreasing -index 1 $over]
}

# Snapshot of each cell's master and place, and of each net's pins
proc ::eco_snapshot {} {
  set state [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set state inst:[$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  foreach net [$block getNets] {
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

# Clock nets whose register pins are over the limit, or whose driver has
# more than eight loads (the kit's fanout limit, which binds clocks too),
# are split: the pins over the limit, the loads beside them, and as many
# of the loads farthest from the driver as the limit of eight needs, get
# buffers of their own among them (ORFS's report of run 32's routed
# database showed clkbuf_5_21__f__242912_ with 16 loads). On run 32
# the drivers of the nets over the limit were already sg13g2_buf_16, so a
# larger driver is no help: the slew builds on the wire. Returns the count.
set ::eco_clock_count 0
proc ::eco_clock_buffer {name iterms cell} {
  set sx 0
  set sy 0
  set pins {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set n [llength $iterms]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set location [list [expr {double($sx) / $n / $dbu}] [expr {double($sy) / $n / $dbu}]]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $name] -load_pins $pins \
    -location $location -buffer_name $cell -net_name ${cell}_net]
  puts "eco: clock net $name, $n loads to $cell at $location"
  return $buffer
}

# Pins over the limit that must keep their clock arrival get a buffer
# among them that hangs on the input net of their driver, beside it: the
# new branch has about the driver's own delay, and a short wire of its
# own. Returns 1, or 0 where the driver is no buffer or its input net
# has eight loads already.
proc ::eco_clock_sibling {name iterms cell} {
  set net [[lindex $iterms 0] getNet]
  set driver ""
  foreach t [$net getITerms] {
    if {[$t isOutputSignal]} {
      set driver [$t getInst]
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    return 0
  }
  set parent [[$driver findITerm A] getNet]
  if {$parent eq "NULL"} {
    return 0
  }
  set loads 0
  foreach t [$parent getITerms] {
    if {![$t isOutputSignal] && [[[$t getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr loads
    }
  }
  if {$loads >= 8} {
    return 0
  }
  set buffer [::eco_clock_buffer $name $iterms $cell]
  set input [get_pins [get_full_name $buffer]/A]
  disconnect_pin $name $input
  connect_pin [$parent getName] $input
  puts "eco: clock net $name, [llength $iterms] pins kept for launch slack to [get_full_name $buffer] on [$parent getName]"
  return 1
}

# A split clocks its sinks later by about a buffer's delay (0.187 ns at
# the slow corner on run 33, eco_clock_15 in front of
# u_accum.u_expand.row_copy[20]), which every path that they launch loses.
# Run 33's worst setup path at sign-off (-0.763 ns) started there. A sink
# moves only where the worst setup slack on its outputs covers that delay
# and the margin; the paths that it captures gain the same time, and their
# hold is repaired after the splits. Returns the launch slack, or an empty
# string for a load that is no register or macro (a clock buffer or gate,
# whose subtree would move as a whole).
set ::eco_split_delay  0.20
set ::eco_split_margin 0.10
set ::eco_split_span   40
proc ::eco_launch_slack {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} {
    return ""
  }
  set worst 1e30
  foreach t [$inst getITerms] {
    if {![$t isOutputSignal] || [$t getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$t getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc ::eco_may_move {iterm} {
  set slack [::eco_launch_slack $iterm]
  return [expr {$slack ne "" && $slack >= $::eco_split_delay + $::eco_split_margin}]
}

# Whether the given loads fit one box of the split span
proc ::eco_compact {iterms} {
  set xs {}
  set ys {}
  foreach t $iterms {
    lassign [[$t getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {$::eco_split_span * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $span
                && [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $span}]
}

proc ::eco_clock_split {limit} {
  set block [ord::get_db_block]
  set hot [dict create]
  foreach item [::eco_clock_slew_pins $limit] {
    lassign $item name slew pin
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
      puts "eco: clock pin $name not found in the database"
      continue
    }
    dict lappend hot [[$iterm getNet] getName] $iterm
  }
  # Nets with pins over the limit, and buffered clock nets over eight loads
  set candidates [dict create]
  dict for {name iterms} $hot {
    dict set candidates $name [[lindex $iterms 0] getNet]
  }
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && ![string match clk* [$inst getName]]} {
      continue
    }
    if {[llength [$net getITerms]] > 9} {
      dict set candidates [$net getName] $net
    }
  }

  set nets [dict create]
  set siblings [dict create]
  set staying [dict create]
  set kept 0
  set forced 0
  dict for {name net} $candidates {
    # Antenna diodes are no loads here, as at sign-off's fanout count
    set driver ""
    set loads {}
    foreach t [$net getITerms] {
      if {[$t isOutputSignal]} {
        set driver $t
      } elseif {[[[$t getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        lappend loads $t
      }
    }
    set over [expr {[dict exists $hot $name] ? [dict get $hot $name] : {}}]
    if {[llength $over] == 0 && [llength $loads] <= 8} {
      continue
    }
    # A split buffer whose loads already stand within one span gains
    # nothing from another split beside them.
    if {$driver ne "" && [string match eco_clock_* [[$driver getInst] getName]]
        && [llength $loads] <= 8 && [::eco_compact $loads]} {
      puts "eco: clock net $name: [llength $over] pins over the limit left, its loads stand together"
      continue
    }

    # Loads by distance from the driver, farthest first
    set dx 0
    set dy 0
    if {$driver ne ""} {
      lassign [[$driver getInst] getLocation] dx dy
    }
    set far [lmap item [lsort -real -decreasing -index 0 [lmap t $loads {
      lassign [[$t getInst] getLocation] x y
      list [expr {abs($x - $dx) + abs($y - $dy)}] $t
    }]] {lindex $item 1}]
    set free [lmap t $far {if {[::eco_may_move $t]} {set t} else continue}]

    # Pins over the limit that may move
    set moved {}
    set stay 0
    foreach t $over {
      if {$t in $free} {
        lappend moved $t
      } else {
        incr stay
      }
    }
    # Free loads beside a moving pin share its wire, and join it
    set span [expr {$::eco_split_span * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    foreach t $free {
      if {$t in $moved} {
        continue
      }
      lassign [[$t getInst] getLocation] x y
      foreach m $moved {
        lassign [[$m getInst] getLocation] mx my
        if {abs($x - $mx) <= $span && abs($y - $my) <= $span} {
          lappend moved $t
          break
        }
      }
    }
    # Pins over the limit that must keep their arrival get a sibling
    if {$stay > 0} {
      dict set siblings $name [lmap t $over {if {$t ni $moved} {set t} else continue}]
      incr kept $stay
    }

    # The loads that stay and the new buffers must come to at most eight:
    # the farthest free loads join the split first, then any load.
    foreach pool [list $free $far] {
      foreach t $pool {
        set buffers [expr {([llength $moved] + 7) / 8}]
        if {[llength $loads] - [llength $moved] + $buffers <= 8} {
          break
        }
        if {$t ni $moved} {
          lappend moved $t
          if {$t ni $free} {
            incr forced
          }
        }
      }
    }
    if {[llength $moved] > 0} {
      dict set nets $name $moved
      dict set staying $name [expr {[llength $loads] - [llength $moved]}]
    }
  }

  set count 0
  dict for {name iterms} $nets {
    # At most eight loads a new buffer, in groups that each fit a box of
    # the given span from their leftmost load, so that every buffer stands
    # beside its loads. On run 33 a split buffer at the centre of two loads
    # far apart (eco_clock_0) left u_labeler.u_fifo.head_run[211]/CLK at
    # 0.305 ns once routed. Where that would give the net more than eight
    # loads, the groups are even slices along x.
    set span [expr {$::eco_split_span * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set pending [lsort -integer -index 0 [lmap t $iterms {
      concat [[$t getInst] getLocation] [list $t]
    }]]
    set groups {}
    while {[llength $pending] > 0} {
      lassign [lindex $pending 0] sx sy
      set group {}
      set rest {}
      foreach item $pending {
        lassign $item x y t
        if {[llength $group] < 8 && $x - $sx <= $span && abs($y - $sy) <= $span} {
          lappend group $t
        } else {
          lappend rest $item
        }
      }
      lappend groups $group
      set pending $rest
    }
    if {[dict get $staying $name] + [llength $groups] > 8} {
      set sorted [lsort -integer -index 0 [lmap t $iterms {
        list [lindex [[$t getInst] getLocation] 0] $t
      }]]
      set slices [expr {([llength $sorted] + 7) / 8}]
      set size [expr {([llength $sorted] + $slices - 1) / $slices}]
      set groups {}
      for {set g 0} {$g < $slices} {incr g} {
        lappend groups [lmap item [lrange $sorted [expr {$g * $size}] [expr {($g + 1) * $size - 1}]] {lindex $item 1}]
      }
    }
    foreach group $groups {
      ::eco_clock_buffer $name $group eco_clock_$::eco_clock_count
      incr ::eco_clock_count
      incr count
    }
  }
  dict for {name iterms} $siblings {
    if {[llength $iterms] <= 8 && [::eco_clock_sibling $name $iterms eco_clock_$::eco_clock_count]} {
      incr ::eco_clock_count
      incr count
    } else {
      puts "eco: clock net $name: [llength $iterms] pins over the limit kept for launch slack, left"
    }
  }
  # The launch slacks read before the splits leave the timer's worst slack
  # stale after them (-4.98 ns on run 33's first route, -0.60 ns on a
  # full update), so the delays are found afresh.
  sta::delays_invalid
  puts "eco: $count clock nets split; $kept pins over the limit kept for launch slack,\
    $forced loads without launch slack moved for fanout"
  return $count
}

# ============================================================================
# Scan chain ends
# ============================================================================

# A chain that ends on a register without a reset leaves its scan output
# unknown after reset: on run 32, chain 6 ended on
# u_config.u_status.snapshot[156], which has no reset by design, and the
# own four-state check failed at scan_out[6]. The registers at the end of
# such a chain that have no reset (their RESET_B tied high) change place
# with the last register before them that has one, and that is no
# synchroniser's first stage: three connections turn round, and the chain
# keeps its length and its registers.

# Follows a net back through single-input cells (buffers and delay cells)
# to the register that drives it. Returns {register load}: load is the
# input on the register's output net that leads to the given pin.
proc ::eco_back {iterm} {
  set load $iterm
  while 1 {
    set net [$load getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver NULL
    foreach t [$net getITerms] {
      if {[$t isOutputSignal]} {
        set driver $t
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      return [list $inst $load]
    }
    set inputs [::eco_inputs $inst]
    if {[llength $inputs] != 1} {
      return {}
    }
    set load [lindex $inputs 0]
  }
}

proc ::eco_inputs {inst} {
  set inputs {}
  foreach t [$inst getITerms] {
    if {[$t isInputSignal]} {
      lappend inputs $t
    }
  }
  return $inputs
}

proc ::eco_has_reset {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL"} {
    return 0
  }
  set net [$pin getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach t [$net getITerms] {
    if {[$t isOutputSignal] && [string match sg13g2_tie* [[[$t getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc ::eco_scan_tails {} {
  set block [ord::get_db_block]
  set turned 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver NULL
    foreach t [$net getITerms] {
      if {[$t isOutputSignal]} {
        set driver $t
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    # The port's own buffer: its input leads back to the last register
    if {[[$driver getInst] findITerm SCD] ne "NULL"} {
      puts "eco: [$bterm getName] is driven by a register without a buffer; left as it is"
      continue
    }
    set inputs [::eco_inputs [$driver getInst]]
    lassign [::eco_back [lindex $inputs 0]] last out_load
    if {$last eq "" || [::eco_has_reset $last]} {
      continue
    }
    # Back along the chain to the last register with a reset
    set tail {}
    set flop $last
    set reset_flop ""
    for {set k 0} {$k < 64} {incr k} {
      set scd [$flop findITerm SCD]
      if {$scd eq "NULL"} {
        break
      }
      lassign [::eco_back $scd] previous entry
      if {$previous eq ""} {
        break
      }
      if {[::eco_has_reset $previous] && ![string match *meta* [$previous getName]]} {
        set reset_flop $previous
        set reset_entry $entry
        break
      }
      lappend tail $flop
      set flop $previous
    }
    if {$reset_flop eq ""} {
      puts "eco: [$bterm getName] ends on [$last getName], with no register with a reset within 64 before it"
      continue
    }
    set net_a [[$reset_flop findITerm SCD] getNet]
    set net_b [$reset_entry getNet]
    set net_c [$out_load getNet]
    set r_scd [$reset_flop findITerm SCD]
    # The first register after reset_flop (or the first cell in front of
    # its scan data pin) takes what reset_flop took; reset_flop takes the
    # last register's output; the port's path takes reset_flop's output.
    $reset_entry disconnect
    $r_scd disconnect
    $out_load disconnect
    $reset_entry connect $net_a
    $r_scd connect $net_c
    $out_load connect $net_b
    puts "eco: [$bterm getName] ended on [$last getName] ([llength $tail] more without reset before it);\
      [$reset_flop getName] moved to the end"
    incr turned
  }
  return $turned
}

# SRAM outputs on long wires. Design repair left u_lb0.u_macro/A_DOUT[20]
# at 0.09 pF against the limit of 0.064 pF on run 32's routed database; a
# buffer beside each SRAM output pin whose loads lie farther than the
# given length (um, half the perimeter of the pins' box) takes the wire.
# Returns the count.
proc ::eco_macro_outputs {length} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] < 2} {
        continue
      }
      # Half the perimeter of the pins' box
      set xs {}
      set ys {}
      foreach t [$net getITerms] {
        set b [$t getBBox]
        lappend xs [$b xMin] [$b xMax]
        lappend ys [$b yMin] [$b yMax]
      }
      set hpwl [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                       + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
      if {$hpwl < $length} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {[$box yMin] / double($dbu) - 2.0}]
      set name eco_sram_$count
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      puts "eco: [$inst getName]/[[$iterm getMTerm] getName], pins over [format %.0f $hpwl] um, to $name"
      incr count
    }
  }
  puts "eco: $count SRAM outputs buffered"
  return $count
}

# The slew and capacitance violators that design repair leaves: on run
# 32's routed database it left u_accum.lane[5].u_lane.capture[40]/D at
# 0.86 ns against 0.8 ns, whose net keeps its extracted values, and
# u_strip_1.u_macro/A_DOUT[3] at 0.07 pF. Returns {slew pins} {cap pins}.
proc ::eco_violators {} {
  set file $::env(RESULTS_DIR)/eco_violators.rpt
  report_check_types -max_slew -max_capacitance -violators > $file
  set stream [open $file]
  set section ""
  set slew {}
  set cap {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} {
      set section $kind
    } elseif {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin]} {
      if {$section eq "slew"} {
        lappend slew $pin
      } elseif {$section eq "capacitance"} {
        lappend cap $pin
      }
    }
  }
  close $stream
  return [list $slew $cap]
}

# One drive step up for a standard cell (sg13g2_NAME_N to the next N
# that the library has); returns 0 where there is none
proc ::eco_upsize {inst} {
  set master [get_property [get_lib_cells -of_objects $inst] name]
  if {![regexp {^(sg13g2_.*)_(\d+)$} $master -> base n]} {
    return 0
  }
  set best ""
  foreach cell [get_lib_cells */${base}_*] {
    if {[regexp "^${base}_(\\d+)\$" [get_property $cell name] -> m] && $m > $n
        && ($best eq "" || $m < $best)} {
      set best $m
    }
  }
  if {$best eq ""} {
    return 0
  }
  replace_cell [get_full_name $inst] ${base}_$best
  return 1
}

# One violator: sizes up its driver, or buffers it. Returns sized,
# buffered or left.
set ::eco_fix_count 0
set ::eco_fixed [dict create]
proc ::eco_fix_violator {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$pin eq ""} {
    return left
  }
  set inst [get_cells -of_objects $pin]
  set master [get_lib_cells -of_objects $inst]
  if {[get_property $pin direction] eq "output"} {
    set driver $pin
  } else {
    set driver ""
    foreach p [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $p direction] eq "output"} {
        set driver $p
      }
    }
  }
  if {$driver eq ""} {
    return left
  }
  set dinst [get_cells -of_objects $driver]
  if {[dict exists $::eco_fixed [get_full_name $dinst]]} {
    return [dict get $::eco_fixed [get_full_name $dinst]]
  }
  set dbinst [sta::sta_to_db_inst $dinst]
  if {[[$dbinst getMaster] isBlock]} {
    # An SRAM output: a buffer beside its pin
    set iterm [sta::sta_to_db_pin $driver]
    set box [$iterm getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set cell eco_sram_v$::eco_fix_count
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $driver] \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu) - 2.0}]] \
      -buffer_name $cell -net_name ${cell}_net
    incr ::eco_fix_count
    dict set ::eco_fixed [get_full_name $dinst] buffered
    return buffered
  } elseif {[::eco_upsize $dinst]} {
    dict set ::eco_fixed [get_full_name $dinst] sized
    return sized
  } elseif {[get_property $pin direction] eq "input"} {
    # A driver with no larger size: a buffer halfway along the wire
    set a [[sta::sta_to_db_pin $driver] getBBox]
    set b [[sta::sta_to_db_pin $pin] getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set cell eco_wire_$::eco_fix_count
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
      -location [list [expr {([$a xMin] + [$b xMin]) / 2.0 / $dbu}] [expr {([$a yMin] + [$b yMin]) / 2.0 / $dbu}]] \
      -buffer_name $cell -net_name ${cell}_net
    incr ::eco_fix_count
    return buffered
  } else {
    return left
  }
  return left
}

proc ::eco_fix_violators {} {
  lassign [::eco_violators] slew cap
  set sized 0
  set buffered 0
  set left {}
  foreach name [concat $slew $cap] {
    if {[catch {::eco_fix_violator $name} result]} {
      puts "eco: $name not mended: $result"
      lappend left $name
      continue
    }
    switch -- $result {
      sized { incr sized }
      buffered { incr buffered }
      default { lappend left $name }
    }
  }
  puts "eco: [llength $slew] slew and [llength $cap] capacitance violators; $sized drivers sized up,\
    $buffered buffers put in, left: $left"
}

# Only new and resized cells are legalized: every other placed cell is
# locked around the detailed placement. Legalizing all of them moved cells
# up to 164 um on run 23's routed database (trial 23e).
proc ::eco_legalize {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}

# The nets whose pins changed, or that have a pin on a cell that was added,
# moved or resized
proc ::eco_touched {before after} {
  set block [ord::get_db_block]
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
  return $touched
}

# The repairs, in order: clock splits first, since they move clock
# arrivals, then slew and load, setup, hold and scan hold. Margins: 80 ps
# of hold at the flow's two corners, for the typical corner that the flow
# does not time (run 32: 105 endpoints at -0.234 ns there) and for the
# difference between this extraction and sign-off's; setup kept 50 ps
# above zero on each path that hold repair lengthens. Setup repair removes
# no buffer: in the router's session, with its pin access built, the
# incremental global route after a round that had removed four buffers
# stopped with signal 11 in the router's pin access (run 34, and the same
# round repeated with pin_access in a session of its own,
# scripts/flow/pin_access_trial.tcl); without the removal it ends, at the
# same slack.
proc ::eco_repair {} {
  set start [clock seconds]
  # The scan chain ends turn on the database before the extraction is read:
  # a connection changed in the database under read parasitics stops the
  # next timing update (EST-0104, inconsistent parasitics state).
  puts "eco: [::eco_scan_tails] scan chain ends turned"
  ::eco_extract 5_2_eco_before
  ::eco_report "routed, extracted ([expr {[clock seconds] - $start}] s)"
  set pins [::eco_clock_slew_pins $::eco_clock_slew]
  puts "eco: worst clock pins: [lmap item [lrange $pins 0 9] {lrange $item 0 1}]"
  set before [::eco_snapshot]

  ::eco_clock_split $::eco_clock_slew
  # Once more for the pins that the first splits left over the limit
  ::eco_clock_split $::eco_clock_slew
  ::eco_report "after clock splits ([expr {[clock seconds] - $start}] s)"

  ::eco_macro_outputs 200
  repair_design_helper
  ::eco_report "after design repair ([expr {[clock seconds] - $start}] s)"

  repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -verbose
  ::eco_report "after setup repair ([expr {[clock seconds] - $start}] s)"

  repair_timing -hold -hold_margin 0.08 -setup_margin 0.05 -max_passes 3 -verbose
  ::eco_report "after hold repair ([expr {[clock seconds] - $start}] s)"

  source $::env(CENTROIDER_ROOT)/flow/hold_cells.tcl
  ::hold_scan_cells eco_scan 0.08 0.30 0.30 0.75
  # What hold repair leaves (run 32's routed database: u_strip_4.u_macro/
  # A_DIN[2] at -0.088 ns at the fast corner), a delay cell at a time
  ::hold_delay_cells eco_hold 0.05 0.10 200
  # Slew and load of the cells that hold repair put in, and what design
  # repair leaves
  repair_design_helper
  ::eco_fix_violators

  ::eco_report "after scan hold cells ([expr {[clock seconds] - $start}] s)"

  ::eco_legalize $before
  set touched [::eco_touched $before [::eco_snapshot]]
  puts "eco: [dict size $touched] nets touched ([expr {[clock seconds] - $start}] s)"
  return $touched
}

# The second round, on the extraction of the repaired design once it is
# routed again. Run 33's first round read setup +0.07 ns with the nets
# that it changed on placement estimates, and sign-off read -0.763 ns once
# they were routed; hold at the fast corner read -0.084 ns at 5 endpoints.
# Setup is taken by sizing first: a resized cell keeps its nets, and their
# extracted values stand (on run 34h's routed database the timer read
# -0.47 ns after sizing, and the same with the extraction read back).
# Pin swaps and buffer removal are left out, since the nets that they
# change are timed on placement estimates, which miss the detours of the
# route (_209582_ on run 34h's worst path: 169 um of pins, 0.131 pF
# extracted). With them, run 34h's second round read +0.08 ns, and its
# route -0.62 ns with the path's wires as before. Buffers follow only
# where sizing leaves a miss. Hold then takes the endpoints left below its margin, and
# the clock pins still over the limit get a judged split ahead of all of
# them. The caller opens the incremental global route before the
# extraction and closes it after.
proc ::eco_second_round {} {
  set start [clock seconds]
  source $::env(CENTROIDER_ROOT)/flow/hold_cells.tcl
  set ::eco_fixed [dict create]
  set before [::eco_snapshot]

  if {[::eco_clock_split $::eco_clock_slew] > 0} {
    ::eco_report "second round, after clock splits ([expr {[clock seconds] - $start}] s)"
  }

  set fixed {-setup_margin 0.05 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal}
  repair_timing -setup {*}$fixed -skip_buffering -verbose
  ::eco_report "second round, after sizing ([expr {[clock seconds] - $start}] s)"
  # Buffering can stop on a global route that misses a resized cell's pin
  # (RSZ-0074 in a session of its own on run 34h's routed database); the
  # round then goes on with the sizing alone.
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0.05} {
    if {[catch {repair_timing -setup {*}$fixed -verbose} error]} {
      puts "eco: second round, setup buffering stopped: $error"
    }
    ::eco_report "second round, after setup repair ([expr {[clock seconds] - $start}] s)"
  }

  repair_timing -hold -hold_margin 0.05 -setup_margin 0.05 -max_passes 3 -verbose
  ::hold_scan_cells eco2_scan 0.05 0.30 0.30 0.75
  ::hold_delay_cells eco2_hold 0.03 0.10 200
  ::eco_fix_violators
  ::eco_report "second round, after hold repair ([expr {[clock seconds] - $start}] s)"

  ::eco_legalize $before
  set touched [::eco_touched $before [::eco_snapshot]]
  puts "eco: second round, [dict size $touched] nets touched ([expr {[clock seconds] - $start}] s)"
  return $touched
}

# Clock slew at the slow corner that stands for the sign-off limit of
# 150 ps at the typical corner. On run 32, with this extraction, the
# worst pin (u_accum.lane[6].u_lane.capture[35]/CLK) read 0.351 ns at the
# slow corner where sign-off read 0.291 ns at the typical one, a ratio of
# 1.21; 0.17 ns is 150 ps times that, less about 5%.
if {![info exists ::eco_clock_slew]} {
  set ::eco_clock_slew 0.17
}
