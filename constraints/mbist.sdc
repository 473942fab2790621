set mode mbist
source [file join [file dirname [info script]] clocks.sdc]

# MODE
set mbist_select_pins [get_pins {*.u_sram/A_BIST_EN}]
# Functional clocks, scan off.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside shift.
set_case_analysis 0 [get_ports scan_en]
# The BIST select holds every macro on its BIST port for the whole run.
set_case_analysis 1 $mbist_select_pins

source [file join [file dirname [info script]] interfaces.sdc]
