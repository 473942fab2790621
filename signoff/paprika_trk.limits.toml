kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # a ceiling, twice the planned 31,000 logic cells

[limits]
ir_drop_pct = 1.6              # 24 mV (2%) at 1.25 times peak power, since static drop scales with current

# Signals route on Metal1 to Metal5. The chip's signal ports are its bond pads on TopMetal2, so
# that rule is held on the routed wires by the floorplan check and not by a top layer here.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true                 # the chip is handed over with fill

# CORNERS
[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

# CLOCKS
# Every entry names its modes. Clocks generated from clk_samp or clk_spi keep that prefix.
[[timing.clock]]
name = ["clk_samp*"]
modes = ["func", "mbist"]
period_ns = 61.09              # 16.368 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk_spi*"]
modes = ["func", "mbist"]
period_ns = 100.0              # SPI to 10 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["*"]
modes = ["func", "mbist"]
period_ns = 7.5                # core clock, 133 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0               # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.22]

# SAMPLE INTERFACE
[[timing.port]]
name = ["fe_*"]                # samples in, AGC out, on clk_samp
modes = ["func"]
input_ns = [2.0, 27.0]
output_ns = [0.0, 49.09]       # 12 ns clock-to-out in a 61.09 ns period
load_ff = 10000

[[timing.port]]
name = ["epoch"]
modes = ["func"]
output_ns = [0.0, 49.09]
load_ff = 10000

[[timing.port]]
name = ["fe_agc*", "epoch"]    # the board load stands in every mode
load_ff = 10000

# SPI
[[timing.port]]
name = ["spi_*"]
modes = ["func"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 35.0]

# GOALS
[[goal]]
figure = "bench_update_cycles"         # engine cycles per channel update in the sustained workload
max = 24

[[goal]]
figure = "bench_dump_to_rate_cycles"   # longest uncontended dump to new rate, golden reload included
max = 32

[[goal]]
figure = "bench_lost_samples"          # samples that a channel did not take in the sustained workload
max = 0

# OUTLINE
# Frozen at RTL freeze: a 2,635 um square die, from the 52% core of the freeze netlist and the ring.
[[goal]]
figure = "die_area_um2"
max = 6944000
