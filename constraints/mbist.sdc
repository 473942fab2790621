set mode mbist
source [file join [file dirname [info script]] clocks.sdc]

# MODE
set mbist_select_pins [get_pins {*.u_sram/A_BIST_EN}]
# Functional clocks, scan off.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside shift.
set_case_analysis 0 [get_ports scan_en]
# MBIST selects one group of three macros at a time, and each macro takes its BIST port for its
# group's part of the run, while CORE_RESET keeps the functional clients silent throughout. The
# select is held at 1 on all nine, so that every macro is timed on the port that it uses here.
set_case_analysis 1 $mbist_select_pins

source [file join [file dirname [info script]] interfaces.sdc]
source [file join [file dirname [info script]] scan_links.sdc]
