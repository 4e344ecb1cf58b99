# ----------------------------------------------------------------------------
# global_route.tcl    global route of the placed design for congestion
# ----------------------------------------------------------------------------

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/3_place.odb

# Slow corner, functional mode
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach name {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $sram_lib/${name}_slow_1p08V_125C.lib
}
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

source flow/fastroute.tcl

global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $reports/congestion.rpt

write_db $results/3_6_global_route.odb

# Timing on the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 3 \
  > $reports/3_6_global_route_timing.rpt
