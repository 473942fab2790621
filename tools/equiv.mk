# EQUIVALENCE
EQUIV_EXE := $(shell command -v eqcheck)
EQUIV_DIR = $(BUILD)/equiv
EQUIV_INPUTS = $(EQUIV_DIR)/inputs
EQUIV_DB = $(RESULTS)/3_place.odb
EQUIV_CLOCKS = clk_core clk_samp clk_spi
EQUIV_SCAN_OUTPUTS = scan_out
EQUIV_WALL_S ?= 900

EQUIV_PLATFORM_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
EQUIV_CELL_LIB = $(EQUIV_PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib
EQUIV_PAD_LIB = $(EQUIV_PLATFORM_LIBS)/sg13g2_io_slow_1p08V_3p0V_125C.lib
EQUIV_SRAM_LIBS = $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

equiv_comma := ,
equiv_list = [$(subst $(eval) ,$(equiv_comma) ,$(foreach item,$(1),'$(item)'))]

.PHONY: equiv

equiv:
	@test -n "$(EQUIV_EXE)" || { echo "equiv: eqcheck not found"; exit 1; }
	@test -f $(EQUIV_DB) || { echo "equiv: $(EQUIV_DB) missing, run make place first"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_INPUTS)

# Placed netlist and a copy without scan outputs
	PLACED_DB=$(EQUIV_DB) NETLIST=$(EQUIV_DIR)/3_place.v CANDIDATE=$(EQUIV_INPUTS)/netlist.v \
	REMOVED_PORTS="$(EQUIV_SCAN_OUTPUTS)" \
	  $(LAYOUT_RUN) tools/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }

# Reference without scan outputs
	$(SYNTHESIS_EXE) ref --top paprika_trk \
	  $(foreach lib,$(EQUIV_CELL_LIB) $(EQUIV_PAD_LIB) $(EQUIV_SRAM_LIBS),--lib $(lib)) \
	  $(foreach port,$(EQUIV_SCAN_OUTPUTS),--remove-port $(port)) \
	  --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_INPUTS)/reference.v $(abspath $(RTL_FILES)) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }

# Pads as buffers
# eqcheck takes a cell marked as a pad for a box with free outputs, and the held scan_en and
# test_mode and the clocks would never reach the core. The pads are read as the buffers that
# their functions describe.
	grep -vE '^\s*(pad_cell|is_pad)\s*:' $(EQUIV_PAD_LIB) > $(EQUIV_INPUTS)/pads_as_buffers.lib

# Job
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'paprika_trk'"; \
	  echo "verilog_design2_top: 'paprika_trk'"; \
	  echo "liberty_files: $(call equiv_list,$(realpath $(EQUIV_CELL_LIB)) inputs/pads_as_buffers.lib $(realpath $(EQUIV_SRAM_LIBS)))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call equiv_list,$(EQUIV_CLOCKS))"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	} > $(EQUIV_DIR)/job.yaml

# Proof
# eqcheck refuses a path through a symbolic link, and build/ may be one, so it runs in the
# resolved folder. Only exit 0 is a proof, since a real fault can also end as 2 (no answer).
	@cd -P $(EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h "Verdict" eqcheck.out || tail -5 eqcheck.out; \
	  echo "equiv: eqcheck exit $$status"; exit $$status

# PATCHED NETLIST AGAINST THE NEW NETLIST
# $(call eco_patch_check,FOLDER,PATCHED,TARGET) proves a patched netlist equal to the synthesized
# one, register by register, with the scan outputs taken off both. The points that differ are
# written to FOLDER/differences.txt in the form that the patch generator's --force reads, and the
# exit status is eqcheck's own. A check that cannot pair registers ends without an answer (exit 2),
# and the failing points of its diagnosis in report.json are written there too. The log names only
# the first few.
define eco_patch_check
rm -rf $(1); mkdir -p $(1)/inputs; \
python3 flow/netlist_without_ports.py $(2) $(1)/inputs/patched.v $(EQUIV_SCAN_OUTPUTS) > $(1)/ports.log \
  && python3 flow/netlist_without_ports.py $(3) $(1)/inputs/target.v $(EQUIV_SCAN_OUTPUTS) >> $(1)/ports.log \
  && grep -vE '^\s*(pad_cell|is_pad)\s*:' $(EQUIV_PAD_LIB) > $(1)/inputs/pads_as_buffers.lib \
  && { echo "input_paths:"; \
       echo "  - ['inputs/target.v']"; \
       echo "  - ['inputs/patched.v']"; \
       echo "verilog_design1_top: 'paprika_trk'"; \
       echo "verilog_design2_top: 'paprika_trk'"; \
       echo "liberty_files: $(call equiv_list,$(realpath $(EQUIV_CELL_LIB)) inputs/pads_as_buffers.lib $(realpath $(EQUIV_SRAM_LIBS)))"; \
       echo "registers: paired"; \
       echo "clock: $(call equiv_list,$(EQUIV_CLOCKS))"; \
       echo "control_rule: off"; \
       echo "constants: {scan_en: 0, test_mode: 0}"; \
       echo "max_reported_differences: 10000"; \
       echo "report_json: 'report.json'"; \
       echo "log_file: 'eqcheck.log'"; \
       echo "threads: $(NUM_CORES)"; \
       echo "budget_wall_s: $(EQUIV_WALL_S)"; \
     } > $(1)/job.yaml \
  || { echo "eco patch: inputs of the equivalence check failed"; exit 1; }; \
test -n "$(EQUIV_EXE)" || { echo "eco patch: eqcheck not found"; exit 1; }; \
( cd -P $(1) && { $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
  sed -n 's/.*Found difference for PO: \(.*\) (index [0-9]*)$$/\1/p' eqcheck.out > differences.txt; \
  python3 -c 'import json; [print(point["candidate"]) for point in json.load(open("report.json")).get("diagnosis", {}).get("failing", [])]' \
    >> differences.txt 2> /dev/null; \
  grep -h "Verdict" eqcheck.out | sed 's/^.*\] //' | cut -c1-200 || tail -5 eqcheck.out; \
  exit $$status; } )
endef
