# ----------------------------------------------------------------------------
# global_route.tcl    global route of the placed design for congestion
# ----------------------------------------------------------------------------

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/3_place.odb
source flow/fastroute.tcl

global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $reports/congestion.rpt

write_db $results/3_6_global_route.odb
