# ----------------------------------------------------------------------------
# clock_balance.tcl    latency balancing of the built clock trees
# ----------------------------------------------------------------------------

# The tree builder balances the gated branches with chains of delay buffers
# above the gates, but to about 7 ns where the deepest branch is about
# 4.4 ns, and it leaves the ungated registers on the root branch at about
# 2 ns (runs/clock_tree_1.rst). Its delay buffers are taken out here, and
# every branch is brought to one target instead, a high quantile of the
# register arrivals, with chains of delay cells in front of the clock gates,
# in front of the ungated registers leaf net by leaf net, and in front of
# each SRAM clock pin, which is held the R13 lead ahead of the target.
#
# Reads, as globals: the clock tree in the database, propagated clocks and
# placement parasitics. Prints one line per adjusted branch and a summary.

set ::balance_quantile  [expr {[info exists ::env(CENTROIDER_BALANCE_QUANTILE)] ? \
                               $::env(CENTROIDER_BALANCE_QUANTILE) : 0.97}]
set ::balance_tolerance 0.12
set ::macro_lead_target 0.7
set ::balance_passes    3
set ::balance_cells     {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
# A chain in front of a leaf net drives the whole net through this buffer,
# and its delay cells stand behind it. On run 21 a delay cell at the end of
# such a chain (clkbal_236172786, sg13g2_dlygate4sd1_1) drove 0.24 pF at
# 1.50 ns of slew and launched the worst setup path (runs/route_7.rst).
set ::balance_driver    sg13g2_buf_4
# A leaf net whose loads spread wider is driven by sg13g2_buf_16 instead.
# On run 27, 42 of the 46 leaf nets behind the 174 clock slew misses at
# sign-off were driven by a chain's sg13g2_buf_4, with loads spanning 200
# to 1,157 um (runs/route_12.rst).
set ::balance_wide_driver sg13g2_buf_16
set ::balance_wide_span   150.0
# First estimate of each cell's delay in ns; measured after the first pass.
set ::balance_delay     [dict create sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd1_1 0.23 sg13g2_buf_2 0.11 \
                                     sg13g2_buf_4 0.12 sg13g2_buf_16 0.12]
set ::balance_count     0

# ============================================================================
# Tree walk
# ============================================================================

proc balance_is_gate {master} {
  string match sg13g2_*lgcp* $master
}

proc balance_is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master] || \
        [string match sg13g2_dlygate* $master]}
}

# Fills ::groups: for each gate instance name (or "root"), its parent group,
# its child gates, its direct register clock pins by leaf net and its macro
# clock pins. Each clock has a target of its own, because clk and hclk meet
# only across crossings that are timed without clock latency.
proc balance_append {group key value} {
  set list [dict get $::groups $group $key]
  lappend list $value
  dict set ::groups $group $key $list
}

proc balance_walk {clock_port} {
  set block [ord::get_db_block]
  set ::groups [dict create root [dict create parent "" entry "" children {} registers {} macros {} leaves {}]]
  set port [$block findBTerm $clock_port]
  set pending [list [list [$port getNet] root]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net group
    set pending [lrange $pending 1 end]
    if {[$net getName] in $seen} {
      continue
    }
    lappend seen [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set name "[$inst getName]/$pin"
      if {[$master isBlock]} {
        balance_append $group macros $name
      } elseif {[balance_is_gate [$master getName]] && $pin eq "CLK"} {
        set gate [$inst getName]
        dict set ::groups $gate [dict create parent $group entry $name children {} registers {} macros {} leaves {}]
        balance_append $group children $gate
        lappend pending [list [[$inst findITerm GCLK] getNet] $gate]
      } elseif {[balance_is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $group]
          }
        }
      } elseif {[string match sg13g2_*df* [$master getName]] && $pin eq "CLK"} {
        set leaves [dict get $::groups $group leaves]
        dict lappend leaves [$net getName] $name
        dict set ::groups $group leaves $leaves
        balance_append $group registers $name
      }
    }
  }
}

# ============================================================================
# Arrivals
# ============================================================================

proc balance_arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "clock_balance: no clock arrival at $pin"
  }
  return $value
}

proc balance_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [balance_arrival $pin]}]
  }
  expr {$total / [llength $pins]}
}

proc balance_depth {group} {
  set depth 0
  while {$group ne "root"} {
    set group [dict get $::groups $group parent]
    incr depth
  }
  return $depth
}

# Loads of one leaf net differ by their wire alone, so the first stands
# for them all.
proc balance_leaf {pins} {
  balance_arrival [lindex $pins 0]
}

# Latest arrival below a gate, as far as a chain at its entry can move it:
# each leaf net, and each SRAM pin with its lead added
proc balance_latest {group} {
  set latest -1e9
  set data [dict get $::groups $group]
  dict for {net pins} [dict get $data leaves] {
    set latest [expr {max($latest, [balance_leaf $pins])}]
  }
  foreach pin [dict get $data macros] {
    set latest [expr {max($latest, [balance_arrival $pin] + $::macro_lead_target)}]
  }
  foreach child [dict get $data children] {
    set latest [expr {max($latest, [balance_latest $child])}]
  }
  return $latest
}

proc balance_register_arrivals {} {
  set values {}
  dict for {group data} $::groups {
    foreach pin [dict get $data registers] {
      lappend values [balance_arrival $pin]
    }
  }
  lsort -real $values
}

proc balance_summary {label} {
  set values [balance_register_arrivals]
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set quantile [lindex $values [expr {int($::balance_quantile * ($count - 1))}]]
  puts [format "clock_balance: %-16s %6d registers, min %.3f, mean %.3f, q%.0f %.3f, max %.3f ns" \
    $label $count [lindex $values 0] $mean [expr {100.0 * $::balance_quantile}] $quantile [lindex $values end]]
  set bins [dict create]
  foreach value $values {
    dict incr bins [expr {floor($value * 2.0) / 2.0}]
  }
  set line "clock_balance: $label by 0.5 ns:"
  foreach bin [lsort -real [dict keys $bins]] {
    append line [format " %.1f:%d" $bin [dict get $bins $bin]]
  }
  puts $line
}

# ============================================================================
# Delay chains
# ============================================================================

# Cells whose delays add up to about the given amount, longest first
proc balance_cells_for {amount} {
  set cells {}
  foreach cell $::balance_cells {
    set delay [dict get $::balance_delay $cell]
    while {$amount >= 0.75 * $delay} {
      lappend cells $cell
      set amount [expr {$amount - $delay}]
    }
  }
  return $cells
}

# Half perimeter in um of the box round the given load pins' cells
proc balance_span {pins} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "clock_balance: no instance for $pin"
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / [$block getDbUnitsPerMicron]}
}

# Cells for a chain in front of a leaf net: the driving buffer first (it is
# inserted first, next to the loads), then delay cells for the rest
proc balance_leaf_cells_for {amount pins} {
  set driver $::balance_driver
  if {[balance_span $pins] > $::balance_wide_span} {
    set driver $::balance_wide_driver
    incr ::balance_wide_count
  }
  set driver_delay [dict get $::balance_delay $driver]
  concat [list $driver] [balance_cells_for [expr {$amount - $driver_delay}]]
}
set ::balance_wide_count 0

# Inserts the cells in front of the given load pins, all on one net, each
# new cell ahead of the last, near the loads.
proc balance_chain_delay {cells} {
  set total 0.0
  foreach cell $cells {
    set total [expr {$total + [dict get $::balance_delay $cell]}]
  }
  return $total
}

proc balance_insert {loads cells} {
  if {[llength $cells] == 0} {
    return {}
  }
  set block [ord::get_db_block]
  set x 0.0
  set y 0.0
  foreach load $loads {
    set slash [string last / $load]
    set iterm [[$block findInst [string range $load 0 [expr {$slash - 1}]]] \
      findITerm [string range $load [expr {$slash + 1}] end]]
    # An SRAM's clock pin lies on its bottom edge: a chain placed at the
    # macro's centre was legalized beyond its top edge, and its last cell
    # drove the pin round the macro (run 24: clkbal_553476006 on 0.18 pF,
    # 1.51 ns of slew at u_rt.u_macro/B_CLK, which set the worst hold).
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found px py
      if {!$found} {
        error "clock_balance: no pin shape for $load"
      }
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    } else {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set net [$iterm getNet]
  }
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {$x / [llength $loads] / $dbu}] [expr {$y / [llength $loads] / $dbu}]]
  # One get_pins a name: a list of escaped names does not match.
  set inserted {}
  set targets {}
  foreach load $loads {
    lappend targets [get_pins $load]
  }
  foreach cell $cells {
    set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $targets \
      -location $location -buffer_name clkbal_$::balance_count -net_name clkbal_${::balance_count}_net]
    incr ::balance_count
    set name [get_full_name $buffer]
    lappend inserted $name
    set targets [get_pins $name/A]
  }
  return $inserted
}

# Measured delay of each inserted cell type, from its own pins
proc balance_measure {inserted} {
  set sums [dict create]
  foreach name $inserted {
    set cell [get_property [get_lib_cells -of_objects [get_cells $name]] name]
    set delay [expr {[balance_arrival $name/X] - [balance_arrival $name/A]}]
    dict lappend sums $cell $delay
  }
  dict for {cell delays} $sums {
    set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    dict set ::balance_delay $cell $mean
    puts [format "clock_balance: %-22s %.3f ns a cell over %d cells" $cell $mean [llength $delays]]
  }
}

# ============================================================================
# Balance
# ============================================================================

# The tree builder's own delay buffers. remove_buffers with no argument
# strips every buffer, the tree too, so it is called only with names.
set builder_delay {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend builder_delay [$inst getName]
  }
}
puts "clock_balance: [llength $builder_delay] delay buffers of the tree builder removed"
if {[llength $builder_delay]} {
  remove_buffers {*}$builder_delay
}
estimate_parasitics -placement

proc balance_clock {clock_port} {
  balance_walk $clock_port
  set gate_count [expr {[dict size $::groups] - 1}]
  puts [format "clock_balance: %s has %d clock gates, %d ungated leaf nets" $clock_port $gate_count \
    [dict size [dict get $::groups root leaves]]]
  balance_summary "$clock_port before"

  set values [balance_register_arrivals]
  set target [lindex $values [expr {int($::balance_quantile * ([llength $values] - 1))}]]
  puts [format "clock_balance: target %.3f ns, SRAM clock pins %.3f ns" $target [expr {$target - $::macro_lead_target}]]

  set max_depth 0
  dict for {group data} $::groups {
    set max_depth [expr {max($max_depth, [balance_depth $group])}]
  }

  # Each pass plans every chain from one timing update: a chain at a gate
  # moves everything below it by its own delay, which the branches below
  # take into account. The next pass corrects what the estimate missed.
  set all_inserted {}
  for {set pass 1} {$pass <= $::balance_passes} {incr pass} {
    set shift [dict create root 0.0]
    set plan {}
    for {set depth 1} {$depth <= $max_depth} {incr depth} {
      dict for {group data} $::groups {
        if {$group eq "root" || [balance_depth $group] != $depth} {
          continue
        }
        set above [dict get $shift [dict get $data parent]]
        set error [expr {$target - [balance_latest $group] - $above}]
        set cells [expr {$error > $::balance_tolerance ? [balance_cells_for $error] : {}}]
        if {[llength $cells]} {
          lappend plan [list [list [dict get $data entry]] $cells]
        }
        dict set shift $group [expr {$above + [balance_chain_delay $cells]}]
      }
    }

    # Registers still early, leaf net by leaf net, and SRAM clock pins
    dict for {group data} $::groups {
      set above [dict get $shift $group]
      dict for {net pins} [dict get $data leaves] {
        set error [expr {$target - [balance_leaf $pins] - $above}]
        if {$error > $::balance_tolerance} {
          lappend plan [list $pins [balance_leaf_cells_for $error $pins]]
        }
      }
      foreach pin [dict get $data macros] {
        set error [expr {$target - $::macro_lead_target - [balance_arrival $pin] - $above}]
        # Ended by the leaf driver, as a leaf net is, so that no delay
        # cell drives the SRAM's clock pin.
        if {$error > $::balance_tolerance} {
          lappend plan [list [list $pin] [balance_leaf_cells_for $error [list $pin]]]
        }
      }
    }

    set inserted {}
    foreach item $plan {
      lassign $item loads cells
      lappend inserted {*}[balance_insert $loads $cells]
    }
    estimate_parasitics -placement
    puts [format "clock_balance: pass %d inserted %d cells in %d chains" $pass [llength $inserted] [llength $plan]]
    lappend all_inserted {*}$inserted
    if {[llength $inserted]} {
      balance_measure $inserted
    }
    balance_summary "$clock_port pass $pass"
    if {[llength $inserted] == 0} {
      break
    }
  }

  # Late branches and SRAM leads
  set late_groups 0
  dict for {group data} $::groups {
    if {[llength [dict get $data registers]]} {
      set mean [balance_mean [dict get $data registers]]
      if {$mean > $target + $::balance_tolerance} {
        incr late_groups
        if {$late_groups <= 20} {
          puts [format "clock_balance: late branch %-50s %4d registers, mean %.3f ns" $group \
            [llength [dict get $data registers]] $mean]
        }
      }
    }
  }
  puts [format "clock_balance: %d branches later than the target, %d cells inserted" $late_groups \
    [llength $all_inserted]]
  puts [format "clock_balance: %d leaf chains so far driven by %s (loads over %.0f um)" \
    $::balance_wide_count $::balance_wide_driver $::balance_wide_span]
  dict for {group data} $::groups {
    foreach pin [dict get $data macros] {
      puts [format "clock_balance: SRAM clock %-40s %.3f ns, lead %.3f ns" $pin [balance_arrival $pin] \
        [expr {$target - [balance_arrival $pin]}]]
    }
  }
}

foreach clock_port {clk hclk} {
  balance_clock $clock_port
}
