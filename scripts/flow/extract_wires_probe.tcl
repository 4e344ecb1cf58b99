# ----------------------------------------------------------------------------
# extract_wires_probe.tcl    the hook's extraction guard on both extractions
# ----------------------------------------------------------------------------
# Runs ::eco_extract (flow/eco_repair.tcl) twice on a routed database: with
# the extraction in the router's session, as the route hook ran it on run
# 35, where the guard must stop with "the router's wires changed", and with
# the extraction in a session of its own, where it must pass and the wires
# keep their count. Prints PROBE PASS only if both hold. Not in the flow;
# writes no database that a stage reads. Run as
#
#   make -C . -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
#     WORK_HOME=$PWD/build/flow FLOW_VARIANT=probe \
#     run RUN_SCRIPT=$PWD/scripts/flow/extract_wires_probe.tcl RUN_LOG_NAME_STEM=probe NUM_CORES=2
#
# with 5_2_route_first.odb (or any routed database, named in PROBE_DB) and
# 5_1_grt.sdc copied into the variant's results folder.

source $::env(SCRIPTS_DIR)/load.tcl
set probe_db [expr {[info exists ::env(PROBE_DB)] ? $::env(PROBE_DB) : "5_2_route_first.odb"}]
load_design $probe_db 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(CENTROIDER_ROOT)/flow/eco_repair.tcl

# Own session first, so that the wires are still the router's
set before [::eco_wire_entries]
set own [catch {::eco_extract probe_own} own_error]
puts "probe: own session: [expr {$own ? "stopped: $own_error" : "passed"}], $before entries before, [::eco_wire_entries] after"

# Router's session, as before the mend
proc ::eco_extract_spef {copy spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::eco_rules
  write_spef $spef
}
set same [catch {::eco_extract probe_same} same_error]
puts "probe: router's session: [expr {$same ? "stopped: $same_error" : "passed"}], [::eco_wire_entries] entries after"

if {!$own && $same && [string match "*the router's wires changed*" $same_error]} {
  puts "PROBE PASS"
} else {
  puts "PROBE FAIL"
  exit 1
}
