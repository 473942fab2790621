# BOARD
set_input_transition 0.5 [all_inputs]
set_load 10.0 [all_outputs]

set sample_inputs [get_ports {fe_i_sign[*] fe_i_mag[*] fe_q_sign[*] fe_q_mag[*]}]
set sample_outputs [get_ports {fe_agc[*] epoch}]
set host_inputs [get_ports {spi_cs_n spi_mosi}]
set host_outputs [get_ports spi_miso]
set test_inputs [get_ports {scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

# SAMPLE INTERFACE
# Every port below is a pad, so its budget counts from the clock's edge at the clk_* pin, and the
# tree's insertion delay stands inside the chip's share.
if {[llength [get_clocks -quiet clk_samp]]} {
  set samp [list -clock clk_samp]
  set_input_delay {*}$samp -min 2.0 $sample_inputs
  set_input_delay {*}$samp -max 27.0 $sample_inputs
  set_output_delay {*}$samp -min 0.0 $sample_outputs
  set_output_delay {*}$samp -max 49.09 $sample_outputs
}

# SPI
# Mode 0: the host launches spi_cs_n and spi_mosi on a falling edge of clk_spi and holds them valid
# from 40 ns after it, and the shifter takes them on the next rising edge, so their budgets count
# from the falling edge and leave the chip 10 ns at 10 MHz. The recovery of the shifter's clear,
# which spi_cs_n releases, is timed from the same edge. spi_miso leaves a falling-edge register
# and the host samples it on the next rising edge, so the 35 ns output budget leaves it 15 ns
# after the falling edge.
if {[llength [get_clocks -quiet clk_spi]]} {
  set spi [list -clock clk_spi]
  set_input_delay {*}$spi -clock_fall -min 0.0 $host_inputs
  set_input_delay {*}$spi -clock_fall -max 40.0 $host_inputs
  set_output_delay {*}$spi -min 0.0 $host_outputs
  set_output_delay {*}$spi -max 35.0 $host_outputs
}

# TEST
# The tester drives and strobes at 40% of the core period, which gives 16 ns in shift.
set core [list -clock clk_core]
set test_budget [expr {0.4 * [get_property [get_clocks clk_core] period]}]
if {$mode eq "shift"} {
  set test_inputs [concat $test_inputs $sample_inputs $host_inputs]
  set test_outputs [concat $test_outputs $sample_outputs $host_outputs]
}
set_input_delay {*}$core -min 0.0 $test_inputs
set_input_delay {*}$core -max $test_budget $test_inputs
if {$mode eq "shift"} {
  set_output_delay {*}$core -min 0.0 $test_outputs
  set_output_delay {*}$core -max $test_budget $test_outputs
} else {
  # Outside shift, scan_out carries the last flop of a chain and has no meaning, so it gets the
  # shift period as a plain bound in place of a budget against the functional clock.
  set_max_delay 40.0 -to $test_outputs
}

# RESET
# rst_n asserts asynchronously, and its release reaches the flops only through the reset
# synchronizers, whose outputs are timed by recovery and removal on their own clocks. The
# assertion only has to reach every clear pin well inside the specification's 250 ns minimum
# reset length, so the pad's paths get 25 ns.
set reset_bound 25.0
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]
# Reset release at the pad is asynchronous to every clock, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]

# ASYNCHRONOUS PORTS
set async_bound 7.5
# irq and fault are level outputs that the host synchronizes, so they carry no output budget, only
# a bound on the time from their registers to the pins. Two core periods (15 ns) stay far inside
# the 100 ns period of the fastest SPI clock that the host runs.
set_max_delay -ignore_clock_latency [expr {2 * $async_bound}] -from [get_clocks clk_core] -to [get_ports {irq fault}]

# CLOCK DOMAIN CROSSINGS
# Every crossing is a held word with a toggle through two flops, taken at least one core cycle
# after the toggle, so its paths need a bound of one core period and no hold check.
if {[llength [get_clocks -quiet clk_samp]]} {
  # Sample word and epoch into the core
  set_max_delay -ignore_clock_latency $async_bound -from [get_clocks clk_samp] -to [get_clocks clk_core]
  # Sample word held for a whole sample period
  set_false_path -hold -from [get_clocks clk_samp] -to [get_clocks clk_core]
  # AGC settings into the sample domain
  set_max_delay -ignore_clock_latency $async_bound -from [get_clocks clk_core] -to [get_clocks clk_samp]
  # AGC settings held until the toggle is seen
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_samp]
}
if {[llength [get_clocks -quiet clk_spi]]} {
  # SPI request word into the core
  set_max_delay -ignore_clock_latency $async_bound -from [get_clocks clk_spi] -to [get_clocks clk_core]
  # Request word held until acknowledged
  set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]
  # Read word and acknowledge back to the shifter
  set_max_delay -ignore_clock_latency $async_bound -from [get_clocks clk_core] -to [get_clocks clk_spi]
  # Read word held through the dummy byte
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]
  # spi_cs_n also reaches the core through a two-flop synchronizer. That path is bounded from
  # its launching edge of clk_spi by the SPI input budget plus one core period.
  set_max_delay -ignore_clock_latency [expr {40.0 + $async_bound}] -from [get_ports spi_cs_n] -to [get_clocks clk_core]
}
