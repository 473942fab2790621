set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set_thread_count $::env(NUM_CORES)

# LIBRARIES
# The slow corner sets the time unit, so it is read first, and the macros last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# Pad cells are barred, or input pads get used as buffers.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
source $platform/setRC.tcl

# DESIGN
read_rtl -top $::env(DESIGN_NAME) {*}$::env(VERILOG_FILES)
set_register_policy keep
set_keep_registers
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_layout_estimate -no_port_buffers
link_design $::env(DESIGN_NAME)
read_sdc -read_dir /opt/signoff -read_dir [file dirname $::env(SDC_FILE)] $::env(SDC_FILE)

# SYNTHESIS
synthesize -effort medium
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 5 > $reports/synth_paths.txt
write_verilog $results/1_2_yosys.v
