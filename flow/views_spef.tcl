set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(VIEWS_DIR)

# ROUTED LAYOUT
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70} {
  read_lef $platform/lef/$lef.lef
}
foreach line [split [exec grep {^export SRAM_MACROS} $::env(FLOW_CONFIG)] \n] {
  foreach macro [lrange $line 3 end] {
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef
  }
}
read_def $::env(RESULTS_DIR)/6_final.def

# PARASITICS
# The kit has one set of extraction rules. The corners take its capacitance 12% up at slow and
# 12% down at fast, the RC corners that the sign-off times, and keep its resistance. The vias
# take their resistance from the technology LEF, which a fresh read of the layout keeps.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set applied 1.0
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
  set factor [expr {$scale / $applied}]
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  set applied $scale
  write_spef $views/paprika_trk_$corner.spef
}
