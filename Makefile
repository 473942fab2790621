SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 4
export FLOW_HOME PDK_ROOT

BUILD ?= build/flow
RESULTS = $(BUILD)/results
LOGS = $(BUILD)/logs
REPORTS = $(BUILD)/reports
OBJECTS = $(BUILD)/objects

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILES := $(wildcard constraints/*.sdc)
SRAM_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

include tools/flow.mk

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(BUILD)) \
  RESULTS_DIR=$(abspath $(RESULTS)) LOG_DIR=$(abspath $(LOGS)) \
  REPORTS_DIR=$(abspath $(REPORTS)) OBJECTS_DIR=$(abspath $(OBJECTS)) \
  NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(RTL_FILES))" $(FLOW_TOOL_ARGS) \
  -o $(abspath $(RESULTS))/1_2_yosys.v -o $(abspath $(RESULTS))/1_2_yosys.sdc

.PHONY: synth floorplan place cts route finish signoff check_floorplan clean

synth: $(RESULTS)/1_2_yosys.v
	$(FLOW) synth

# The flow tracks its own inputs only, so a change of a hook or a setting restarts the layout.
LAYOUT_INPUTS := flow/config.mk $(filter-out flow/check_floorplan.tcl,$(wildcard flow/*.tcl)) $(SDC_FILES)

$(RESULTS)/layout_inputs.stamp: $(LAYOUT_INPUTS)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/2_* $(RESULTS)/3_*
	touch $@

floorplan: synth $(RESULTS)/layout_inputs.stamp
	$(FLOW) floorplan

place: floorplan
	$(FLOW) $(abspath $(RESULTS))/3_3_place_gp.odb

check_floorplan:
	DEF_FILE=$(RESULTS)/3_3_place_gp.def FLOW_CONFIG=flow/config.mk \
	  $(LAYOUT_RUN) flow/check_floorplan.tcl | tee $(REPORTS)/check_floorplan.txt; exit $${PIPESTATUS[0]}

cts route finish signoff:
	@echo "$@: not in the flow yet"
	@exit 1

clean:
	rm -rf $(BUILD)
