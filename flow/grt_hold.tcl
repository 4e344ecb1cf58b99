# ----------------------------------------------------------------------------
# grt_hold.tcl    hold repair on the global route
# ----------------------------------------------------------------------------

# The tree stage repairs hold on placement estimates, and global routing
# then leads tree nets round the strips: on run 25 a routed tree net of
# 0.91 pF made the worst hold miss at sign-off (-1.05 ns, a scan path with
# no cell between its registers). Hold is repaired here on the written
# global route, in a session of its own: inside the route stage's hook the
# same repair ran about 20 times slower (trial 25i), while from the written
# database it took hold from -1.72 to -0.41 ns in under nine minutes
# (trial 25h, runs/route_11.rst). Repair makes at most three passes, since
# it checks its bound only between passes over every failing endpoint
# (trial 22g). The new cells are then legalized and their nets routed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_route.odb 5_1_grt.sdc
source $::env(CENTROIDER_ROOT)/flow/route_estimates.tcl
source $::env(CENTROIDER_ROOT)/flow/hold_cells.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
::route_report grt_hold "global route, sign-off wire values"

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_passes 3 -match_cell_footprint -verbose
::route_report grt_hold "after hold repair"

::hold_delay_cells grt_hold 0.02 0.8 3000
::route_report grt_hold "after delay cells"

::route_legalize grt_hold final
::route_report grt_hold "legalized and routed"
puts "grt_hold: slow corner [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_checks -path_delay min -format end -group_path_count 10 -endpoint_path_count 1

check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
