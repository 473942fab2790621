source $::env(FLOW_DIR)/path_report.tcl
source $::env(FLOW_DIR)/corridor_members.tcl

# REPAIR ON GLOBAL ROUTES
# Long wires read slower on global routes than on placement estimates. Slew and capacitance are
# repaired on the nets of the SRAM pins alone, whose DOUT pins allow only 64 fF and were left at
# three times that. A repair of every net added 4,744 buffers here, and the rerouted design lost
# 2.2 ns of setup. Hold is repaired last, for the short paths from the wrappers' BIST command
# registers into the macros.
estimate_parasitics -global_routing
report_worst_paths $::env(REPORTS_DIR)/5_1_grt_paths_before.txt
global_route -start_incremental

set macro_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set macro_nets [$net getName] 1
    }
  }
}
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {[info exists ::env(GRT_REPAIR_ALL)] && $::env(GRT_REPAIR_ALL)} break
  if {![dict exists $macro_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design -slew_margin 0 -cap_margin 0 -verbose
foreach net $held {
  $net setDoNotTouch 0
}

repair_timing_helper -setup
if {[info exists ::env(GRT_REPAIR_ALL)] && $::env(GRT_REPAIR_ALL)} {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
}

# HOLD
# In shift mode clk_core clocks the sample and SPI registers through the test clock muxes, so the
# paths between them and the core registers have hold checks that functional timing leaves out.
# They are repaired with test_mode held at 1 for that step alone.
proc repair_hold_and_join {} {
  repair_timing -hold -hold_margin 0.05 -verbose
  set_case_analysis 1 [get_ports test_mode]
  repair_timing -hold -hold_margin 0.05 -verbose
  set_case_analysis 0 [get_ports test_mode]
  join_corridors
  detailed_placement
}
repair_hold_and_join

# The cells that joined a corridor now stand beside their neighbours, with shorter wires, so hold
# is repaired once more in both modes.
repair_hold_and_join
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup_repair.rpt
estimate_parasitics -global_routing

# REPORTS
report_worst_paths $::env(REPORTS_DIR)/5_1_grt_paths.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
write_def $::env(RESULTS_DIR)/5_1_grt.def
