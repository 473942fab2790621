set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)

# LIBRARIES OF ONE CORNER
set names {
  slow {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
  typ  {stdcell typ_1p20V_25C io typ_1p2V_3p3V_25C sram typ_1p20V_25C}
  fast {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
}
set suffix [dict get $names $corner]
read_liberty $platform/lib/sg13g2_stdcell_[dict get $suffix stdcell].lib
read_liberty $platform/lib/sg13g2_io_[dict get $suffix io].lib
foreach line [split [exec grep {^export SRAM_MACROS} $::env(FLOW_CONFIG)] \n] {
  foreach macro [lrange $line 3 end] {
    read_liberty $sram/${macro}_[dict get $suffix sram].lib
  }
}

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
