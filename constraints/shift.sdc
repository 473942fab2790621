set mode shift
source [file join [file dirname [info script]] clocks.sdc]

# MODE
# Test mode routes clk_core to every register through the clock muxes and takes the resets
# straight from rst_n. scan_en stays free, so shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] interfaces.sdc]
