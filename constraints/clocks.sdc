if {![info exists mode]} {
  set mode func
}

# CORE CLOCK
set core_period [expr {$mode eq "shift" ? 40.0 : 7.5}]
create_clock -name clk_core -period $core_period [get_ports clk_core]

# SAMPLE CLOCK
# The board keeps clk_samp running through MBIST, which holds only the core datapath in reset, so
# the sample domain stays timed there too.
if {$mode ne "shift"} {
  create_clock -name clk_samp -period 61.09 [get_ports clk_samp]
}

# SPI CLOCK
if {$mode ne "shift"} {
  create_clock -name clk_spi -period 100.0 [get_ports clk_spi]
}

# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
