# SIMULATION CHECKS
# Both targets run the simulator through sim_checks.sh, which prints the PASS or FAIL line.
CHECKS ?= build/checks
CHECK_RTL ?= rtl
PLACED_ODB ?= $(RESULTS)/3_place.odb

# A netlist given here is shifted in place of the one written from PLACED_ODB.
SCAN_NETLIST ?=

SIM_CHECKS = SRAM_MACROS="$(SRAM_MACROS)" LAYOUT_RUN="$(LAYOUT_RUN)" tools/sim_checks.sh

.PHONY: reset_x scan_shift

reset_x:
	$(SIM_CHECKS) reset_x $(CHECKS) $(CHECK_RTL) $(RESULTS)/1_2_yosys.v $(PLACED_ODB)

scan_shift:
	$(SIM_CHECKS) scan_shift $(CHECKS) $(PLACED_ODB) $(SCAN_NETLIST)
