set mode func
source [file join [file dirname [info script]] clocks.sdc]

# MODE
# Placement and repair run with functional clocking. With test_mode free, the clock muxes would put
# clk_core on the sample and SPI registers and time their port budgets against the wrong clock.
set_case_analysis 0 [get_ports test_mode]
# scan_en is left free, so that the shift paths get placed and repaired with the functional ones.

source [file join [file dirname [info script]] interfaces.sdc]

# SCAN LINKS BETWEEN THE SAMPLE AND SPI DOMAINS
# No functional path joins clk_samp and clk_spi. The scan chains are stitched by location and may
# link a flop of one to a flop of the other, and with scan_en free here such a link was timed at
# the closest edges of the two periods (-1.85 ns). These links shift on clk_core in test mode and
# are timed in the shift mode's constraints.
if {[llength [get_clocks -quiet clk_samp]] && [llength [get_clocks -quiet clk_spi]]} {
  set_false_path -from [get_clocks clk_spi] -to [get_clocks clk_samp]
  set_false_path -from [get_clocks clk_samp] -to [get_clocks clk_spi]
}

# SHIFT-MODE HOLD ON THE SAMPLE AND SPI INPUTS
# In test mode clk_core reaches the sample and SPI registers through the test clock muxes, up to
# 1.1 ns later than their own clocks do in func, and the tester's hold budget there is 0 ns. The
# flow times the functional clocks alone, so these inputs get a lower hold budget that covers shift.
# In shift the tester launches on the rising edge of clk_core, so the SPI inputs' hold budget
# counts from the rising edge of clk_spi and stands beside their falling-edge budgets.
set_input_delay -clock clk_samp -min -1.6 $sample_inputs
set_input_delay -clock clk_spi -min -1.6 -add_delay $host_inputs

# SRAM CLOCK SCHEDULE
# The macros' clock pins join the tree 0.3 ns ahead of the registers. Until the tree exists that
# advance is given as ideal latency, so that placement repairs the read stage that it will have.
set sram_clock_pins [get_pins {*.u_sram/A_CLK}]
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -0.3 $sram_clock_pins
} else {
  unset_clock_latency $sram_clock_pins
}

# SCAN PORTS
# Shift runs at 40 ns with 16 ns outside the chip, while this file times clk_core at its
# functional period. The scan ports therefore keep the shift budgets, so that the scan_en tree and
# the chain ends are not repaired to a period that they never see.
set shift_period 40.0
set shift_budget [expr {0.4 * $shift_period}]
set_input_delay {*}$core -max $shift_budget [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max $shift_budget [get_ports {scan_out[*]}]
# Scan ports are timed against the shift period.
set_max_delay $shift_period -from [get_ports {scan_en scan_in[*]}]
# Scan outputs are strobed at the shift period.
set_max_delay $shift_period -to [get_ports {scan_out[*]}]
