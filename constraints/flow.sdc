set mode func
source [file join [file dirname [info script]] clocks.sdc]

# MODE
# Placement and repair run with functional clocking. With test_mode free, the clock muxes would put
# clk_core on the sample and SPI registers and time their port budgets against the wrong clock.
set_case_analysis 0 [get_ports test_mode]
# scan_en is left free, so that the shift paths get placed and repaired with the functional ones.

source [file join [file dirname [info script]] interfaces.sdc]
