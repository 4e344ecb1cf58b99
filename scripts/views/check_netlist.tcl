# ----------------------------------------------------------------------------
# check_netlist.tcl    netlist view, with its SPEF or SDC, read back
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_common.tcl]

set netlist [view_setting NETLIST]
set top     [view_setting TOP]

# ============================================================================
# Libraries
# ============================================================================

read_lef [view_setting TECH_LEF]
read_lef [view_setting STDCELL_LEF]
foreach lef [view_setting SRAM_LEFS] {
  read_lef $lef
}
foreach library [view_setting LIBERTIES] {
  read_liberty $library
}

set supply_pins {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND} && [$mterm getName] ni $supply_pins} {
        lappend supply_pins [$mterm getName]
      }
    }
  }
}

# ============================================================================
# Netlist
# ============================================================================

# The kit's standard-cell Liberty has no pg_pin groups, so the linker drops
# the supply connections of a netlist with supply pins and warns of each.
# Those warnings are expected there, and the signal connections are counted
# instead, to compare with the netlist without supply pins.
if {[info exists ::env(SUPPLY_NETLIST)] && $::env(SUPPLY_NETLIST)} {
  set names [join [lmap pin $supply_pins {regsub -all {[][\\.!$^*+?(){}|]} $pin {\\&}}] |]
  set view_tolerated "^\\\[WARNING STA-0201\\\] (.* port ($names) not found\\.|message limit)"
}
if {![read_strictly read_verilog $netlist] || ![read_strictly link_design $top]} {
  view_done ""
}
set view_tolerated ""

set block [ord::get_db_block]
set macros 0
set connections 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      incr connections
    }
  }
}
set summary "[llength [$block getInsts]] instances, $macros macros, [llength [$block getBTerms]] ports,\
             $connections signal connections"

# ============================================================================
# Parasitics
# ============================================================================

# The netlist view leaves out the physical-only cells, among them the
# antenna diodes of the router (ANTENNA_<n>) and those placed at the SRAMs
# before global routing (sram_diode_<n>), which the SPEF still lists on
# their nets. References to them are expected, and completeness is judged
# instead by every unannotated driver having no load.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set view_tolerated {^\[WARNING STA-(1648|1650)\] (.* (instance|net) (ANTENNA|sram_diode)_\d+(:\S+)? not found\.|message limit)}
  if {![read_strictly read_spef $::env(SPEF)]} {
    view_done ""
  }
  set view_tolerated ""

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    view_fail "report_parasitic_annotation not understood"
    view_done ""
  }
  set section ""
  set loaded 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
      set section [expr {$part eq "" ? "unannotated" : "partial"}]
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section ne "unannotated"} {
      continue
    }
    if {[string first / $name] >= 0} {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    if {$ends > 1} {
      incr loaded
      if {$loaded <= 10} {
        view_fail "unannotated driver $name has loads"
      }
    }
  }
  if {$loaded > 10} {
    view_fail "[expr {$loaded - 10}] more unannotated drivers with loads"
  }
  set summary "$unannotated drivers unannotated, none with a load, $partial partially annotated,\
               $view_tolerations antenna diode warnings"
}

# ============================================================================
# Constraints
# ============================================================================

if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  if {![read_strictly read_sdc $::env(SDC)]} {
    view_done ""
  }
  set clocks [lsort [lmap clock [all_clocks] {get_property $clock name}]]
  if {![llength $clocks]} {
    view_fail "no clock defined"
  }
  set summary "clocks $clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
}

view_done $summary
