set mode func
source [file join [file dirname [info script]] clocks.sdc]

# MODE
# Functional mode: clocks come from their own pads and scan is off.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside shift.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interfaces.sdc]
source [file join [file dirname [info script]] scan_links.sdc]
