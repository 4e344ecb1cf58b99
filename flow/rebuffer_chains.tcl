# ----------------------------------------------------------------------------
# rebuffer_chains.tcl    removal of setup repair's buffer chains
# ----------------------------------------------------------------------------

# Setup repair can string dozens of single-fanout rebuffer cells on one
# path and then fail on it: run 16's worst path after the tree ran through
# 45 sg13g2_buf_1 in series (runs/route_3.rst). These procedures find such
# chains by name and structure, and take them out so that repair can start
# the path again from its plain driver.

# ============================================================================
# Chain search
# ============================================================================

# The one signal output net of an instance, or "" where there is none.
proc ::rbc_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net != "NULL"} { return $net }
    }
  }
  return ""
}

# A repair buffer: an instance named rebuffer* whose master is a plain
# buffer of the kit.
proc ::rbc_is_repair_buffer {inst} {
  return [expr {[string match rebuffer* [$inst getName]] &&
                [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

# The repair buffer that is the only load of inst's output net, or "".
proc ::rbc_next {inst} {
  set net [::rbc_output_net $inst]
  if {$net == ""} { return "" }
  if {[llength [$net getBTerms]] != 0} { return "" }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] != 1} { return "" }
  set next [lindex $loads 0]
  if {![::rbc_is_repair_buffer $next]} { return "" }
  return $next
}

# Chains of at least min_length repair buffers in series, each buffer's
# output feeding only the next one. Returns a list of chains, each a list of
# instance names from driver side to load side.
proc ::rebuffer_chains {min_length} {
  set block [ord::get_db_block]
  set next_of [dict create]
  set has_prev [dict create]
  foreach inst [$block getInsts] {
    if {![::rbc_is_repair_buffer $inst]} { continue }
    set next [::rbc_next $inst]
    if {$next != ""} {
      dict set next_of [$inst getName] $next
      dict set has_prev [$next getName] 1
    }
  }
  set chains {}
  dict for {name next} $next_of {
    if {[dict exists $has_prev $name]} { continue }
    set chain [list $name]
    set cur $next
    while {$cur != ""} {
      lappend chain [$cur getName]
      if {[dict exists $next_of [$cur getName]]} {
        set cur [dict get $next_of [$cur getName]]
      } else {
        set cur ""
      }
    }
    if {[llength $chain] >= $min_length} { lappend chains $chain }
  }
  return $chains
}

# ============================================================================
# Removal
# ============================================================================

# Removes every chain of at least min_length repair buffers, prints what it
# removed, and returns the number of buffers removed. remove_buffers is
# called only with a list that is known to be non-empty: with none it would
# strip every buffer of the block, the clock tree too.
proc ::remove_rebuffer_chains {tag min_length} {
  set chains [::rebuffer_chains $min_length]
  set names {}
  set longest 0
  foreach chain $chains {
    lappend names {*}$chain
    if {[llength $chain] > $longest} { set longest [llength $chain] }
  }
  puts "rebuffer_chains $tag: [llength $chains] chains of $min_length or more, [llength $names] buffers, longest $longest"
  if {[llength $names] == 0} { return 0 }
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  remove_buffers {*}$names
  set removed [expr {$before - [llength [$block getInsts]]}]
  puts "rebuffer_chains $tag: removed $removed buffers"
  if {$removed > [llength $names]} {
    error "rebuffer_chains $tag: $removed buffers removed for [llength $names] named"
  }
  return $removed
}
