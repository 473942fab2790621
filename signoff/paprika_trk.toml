include = "signoff/paprika_trk.limits.toml"
design = "design.json"
patience = 4

# DECKS
# The kit's extra rules run on one core each and had not ended after 90 minutes on this die, so
# they are left out, as a release run leaves them out above 10,000 cells.
[decks]
extra_rules = false

# The layout of release 1.3 is the full flow on the new RTL. The synthesized netlist is that of the
# new RTL.
[files]
synth = "build/flow/results/1_2_yosys.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

# FROZEN
# The start is release 1.2's final DEF, which make start rebuilds from fa765d2 and checks by its
# sha256. The pad ring, the pins and the die are kept. Placement and the clock tree are not: the
# layout ECO on the kept placement overflowed global routing by 46,039 tracks with the patch of
# the final RTL, against 983 for release 1.2 (runs/2026-12-24-layout-eco-1.3.rst).
[frozen]
start = "build/start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 keeps release 1.2's pad ring, pins and die; its cells are placed and routed again, since the layout ECO on the kept placement did not route"

# CONSTANT AND UNREAD PINS
# The spares and the unread tie of each revision pair need no [[allow]] row: the structure check
# finds no constant output or unread input on them, and fails a row that matches no finding.

# MACROS
# The bench's models wrap the kit's behavioral core with the enable check and the planted fault.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/paprika_sram_models.sv", "tb/paprika_sram_check.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/paprika_sram_models.sv", "tb/paprika_sram_check.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/paprika_sram_models.sv", "tb/paprika_sram_check.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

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

# CROSSINGS
# clk_spi runs only during a frame, so the SPI side has no reset synchronizer. The interface lets
# rst_n be released during a frame, with clk_spi running.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.held_write", "u_core.u_spi.held_addr", "u_core.u_spi.held_wdata", "u_core.u_spi.request_toggle", "u_core.u_spi.u_ack_sync.stage_first", "u_core.u_spi.u_ack_sync.q"]
modes = ["func", "mbist"]
reason = "rst_n releases five clk_spi flops directly: held_write, held_addr, held_wdata, request_toggle and the acknowledge synchronizer. armed is 0 at that release and holds the shifter in reset, so the bit counter stays 0 and enables no load, and ack_toggle is still held by the synchronized core reset, so each of them has its reset value at its D input"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.armed", "u_core.u_spi.bit_count", "u_core.u_spi.shift_data", "u_core.u_spi.sending", "u_core.u_spi.miso_bit"]
modes = ["func", "mbist"]
reason = "rst_n does not release the shifter flops (bit_count, shift_data, sending, miso_bit): armed is 0 at the release and holds their clear until spi_cs_n has been seen high, and spi_cs_n then releases them at the start of a frame. armed on clk_core still holds its reset value at the release because the chip-select synchronizer that sets it is held for two more cycles by the synchronized core reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the chip reset, asserted asynchronously and released through a two-flop synchronizer of each free-running clock"

[[crossing]]
scheme = "reset"
from = ["u_core.u_regs.sample_reset", "u_core.u_samp_reset_sync.stage_second"]
modes = ["func", "mbist"]
reason = "SAMPLE_RESET is a clk_core register bit that asserts the sample domain reset at once and releases it through that domain's reset synchronizer, whose output the core samples through a synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode takes every reset straight from rst_n, which the tester holds high through shift and capture"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_spi.u_chip_select_sync.stage_first"]
reason = "the level of spi_cs_n into clk_core, which arms the SPI shifter once it is seen high after rst_n"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_frontend.sample_toggle", "u_core.u_frontend.agc_request", "u_core.u_frontend.agc_request_seen", "u_core.u_spi.request_toggle", "u_core.u_spi.ack_toggle"]
reason = "request and acknowledge toggles of the held-word handshakes between the clocks"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_frontend.held_word"]
to = ["u_core.u_frontend.sample_word"]
reason = "sample word held for a sample period and taken one cycle after the synchronized sample toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_frontend.agc_held"]
to = ["u_core.u_frontend.agc_receive"]
reason = "AGC levels held until the synchronized request toggle loads them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.held_addr", "u_core.u_spi.held_wdata", "u_core.u_spi.held_write"]
to = ["u_core.u_spi.req_addr", "u_core.u_spi.req_wdata", "u_core.u_spi.req_write"]
reason = "SPI request fields held in the clk_spi domain until the core has taken them on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.response_word"]
to = ["u_core.u_spi.shift_data"]
reason = "read word held in the core and loaded at the 24th clk_spi edge only after the synchronized acknowledge has changed"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.armed"]
to = ["u_core.u_spi.bit_count", "u_core.u_spi.sending", "u_core.u_spi.shift_data", "u_core.u_spi.miso_bit"]
reason = "armed only gates the shifter's asynchronous reset and changes only while spi_cs_n holds that reset, so its change never meets a clk_spi edge"
