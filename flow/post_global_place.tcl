source $::env(FLOW_DIR)/scan_stitch.tcl

# The placed database goes out as DEF, which every later tool reads.
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
