# ----------------------------------------------------------------------------
# first_route_trial.tcl    first global route of a stage's database, as trial
# ----------------------------------------------------------------------------
# Trials 29m, 29s and the bisection of run 29 (runs/route_14.rst): the
# global route that opens the route stage, with the flow's layer
# adjustments (flow/fastroute.tcl) and without pin access or repair, on a
# database of any stage. Writes only its congestion report.
#
#   DB=build/flow/results/ihp-sg13g2/centroider/base/4_1_pre_repair_hold_setup.odb \
#   REPORT=/tmp/congestion.rpt [TOP_LAYER=Metal5] [STRIP_MOVES=1] \
#     openroad -exit -no_init -threads 7 scripts/flow/first_route_trial.tcl
#
# TOP_LAYER names the top routing layer (the requirements allow Metal5 for
# signals; trial 29m read TopMetal1 only to measure). STRIP_MOVES=1 first
# moves cells across strips as the tree stage does (flow/strip_crossings.tcl)
# and legalizes. ADJ_METAL3 replaces the flow's Metal3 adjustment of 0.5
# (trial 29a).

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
read_db $::env(DB)
set top [expr {[info exists ::env(TOP_LAYER)] ? $::env(TOP_LAYER) : "Metal5"}]
if {[info exists ::env(STRIP_MOVES)] && $::env(STRIP_MOVES)} {
  source $root/flow/strip_crossings.tcl
  ::strip_crossings first_route_trial 6
  detailed_placement
}
set_routing_layers -signal Metal2-$top -clock Metal2-$top
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 [expr {[info exists ::env(ADJ_METAL3)] ? $::env(ADJ_METAL3) : 0.5}]
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
if {$top eq "TopMetal1"} {
  set_global_routing_layer_adjustment TopMetal1 0.15
}
global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $::env(REPORT)
