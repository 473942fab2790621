set mode shift
source [file join [file dirname [info script]] clocks.sdc]

# MODE
# Test mode routes clk_core to every register through the clock muxes and takes the resets
# straight from rst_n. scan_en stays free, so shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# The tester holds spi_cs_n high through shift, as the scan shift simulation does, so its core
# synchronizer takes a constant. Timed as a free input clocked by clk_core it would read a hold
# miss of a path that never switches.
set_case_analysis 1 [get_ports spi_cs_n]

source [file join [file dirname [info script]] interfaces.sdc]
