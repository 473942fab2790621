include = "signoff/paprika_trk.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_2_yosys.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# PAD CELLS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# PORTS BEYOND THE LOCKED BUDGETS
# MBIST keeps the sample and SPI clocks running, so their interfaces keep the functional budgets.
[[timing.port]]
name = ["fe_*", "epoch"]
modes = ["mbist"]
input_ns = [2.0, 27.0]
output_ns = [0.0, 49.09]

[[timing.port]]
name = ["spi_*"]
modes = ["mbist"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 35.0]

# The tester drives and strobes at 40% of the 40 ns shift period.
[[timing.port]]
name = ["fe_*", "epoch", "spi_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Every output drives a board trace.
[[timing.port]]
name = ["spi_miso", "irq", "fault", "scan_out*"]
load_ff = 10000

# The pads' Liberty capacitance limits (0.66 pF for 4 mA, 2.1 pF for 16 mA) lie below any board
# load, while their delay tables reach 10 and 15 pF.
[[timing.macro_pin]]
name = ["u_pad_fe_agc_*/pad", "u_pad_epoch/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_fault/pad", "u_pad_scan_out_*/pad"]
reason = "board load of 10 pF on every output, within the pad's delay tables but above its Liberty capacitance limit"

# SCAN
# Scan chains are stitched after placement; the RTL's scan ports are tied until then.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after the floorplan"

# PAD RING
# The pad cells, corners, fillers and bond pads are placed by the layout flow; their LEFs come from
# the platform, which holds all pad cells in one file.
[[macro]]
name = "sg13g2_Corner"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

# The bond pad is a metal stack over each pad cell; its views in signoff/views hold its one pin.
[[macro]]
name = "bondpad_70x70"
lib = { slow = "signoff/views/bondpad_70x70_slow_1p08V_125C.lib", typical = "signoff/views/bondpad_70x70_typ_1p20V_25C.lib", fast = "signoff/views/bondpad_70x70_fast_1p32V_m40C.lib" }
model = ["signoff/views/bondpad_70x70.v"]
