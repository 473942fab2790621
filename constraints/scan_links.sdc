# SCAN LINKS BETWEEN THE SPI AND SAMPLE DOMAINS
# No functional path joins clk_spi and clk_samp. The chains are stitched by location, and in the
# release 1.3 layout one links a clk_spi flop to the scan input of a clk_samp flop. Outside shift
# scan_en holds every scan input unused, so that link gets the crossing bound and no hold check.
# In shift both flops run on clk_core, and the shift constraints time the link.
set_max_delay -ignore_clock_latency $async_bound -from [get_clocks clk_spi] -to [get_clocks clk_samp]
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_samp]
