source $::env(FLOW_DIR)/path_report.tcl
source $::env(FLOW_DIR)/corridor_members.tcl

# SETUP REPAIR
estimate_parasitics -placement
repair_timing_helper -setup
join_corridors
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

# REPORTS
report_worst_paths $::env(REPORTS_DIR)/3_place_paths.txt
report_worst_slack -max
report_tns
write_def $::env(RESULTS_DIR)/3_place.def
