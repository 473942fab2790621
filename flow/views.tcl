source [file join [file dirname [info script]] corner_libraries.tcl]
set views $::env(VIEWS_DIR)

# ROUTED DESIGN
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
source $platform/setRC.tcl

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/paprika_trk_$corner.spef
read_spef $views/paprika_trk_$corner.spef

# TIMING VIEW
write_timing_model -library_name paprika_trk_$corner $views/paprika_trk_$corner.lib
report_worst_slack -max
report_worst_slack -min

# PHYSICAL VIEW
if {$corner eq "typ"} {
  write_abstract_lef $views/paprika_trk.lef
}
