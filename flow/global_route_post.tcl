source $::env(FLOW_DIR)/path_report.tcl

# SETUP REPAIR ON GLOBAL ROUTES
# Long wires read slower on global routes than on placement estimates. Only setup is repaired here,
# with an incremental route, because a full repair_design at this step overflowed the router.
estimate_parasitics -global_routing
report_worst_paths $::env(REPORTS_DIR)/5_1_grt_paths_before.txt
global_route -start_incremental
repair_timing_helper -setup
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup_repair.rpt
estimate_parasitics -global_routing

# REPORTS
report_worst_paths $::env(REPORTS_DIR)/5_1_grt_paths.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
write_def $::env(RESULTS_DIR)/5_1_grt.def
