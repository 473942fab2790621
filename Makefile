SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 8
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
include tools/equiv.mk
include tools/checks.mk
include ci.mk
include power.mk

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(BUILD)) \
  RESULTS_DIR=$(abspath $(RESULTS)) LOG_DIR=$(abspath $(LOGS)) \
  REPORTS_DIR=$(abspath $(REPORTS)) OBJECTS_DIR=$(abspath $(OBJECTS)) \
  NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(RTL_FILES))" $(FLOW_TOOL_ARGS) \
  -o $(abspath $(RESULTS))/1_2_yosys.v -o $(abspath $(RESULTS))/1_2_yosys.sdc

.PHONY: synth floorplan place cts global_route route finish views signoff check_floorplan clean

synth: $(RESULTS)/1_2_yosys.v
	$(FLOW) synth

# The flow tracks its own inputs only, so a change of a hook or a setting restarts the layout.
LAYOUT_INPUTS := flow/config.mk $(filter-out flow/check_floorplan.tcl flow/views.tcl,$(wildcard flow/*.tcl)) $(SDC_FILES) \
  tools/layout_settings.tcl

$(RESULTS)/layout_inputs.stamp: $(LAYOUT_INPUTS)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	touch $@

floorplan: synth $(RESULTS)/layout_inputs.stamp
	$(FLOW) floorplan

place: floorplan
	$(FLOW) place

check_floorplan:
	DEF_FILE=$(RESULTS)/3_place.def FLOORPLAN_DEF_FILE=$(RESULTS)/2_floorplan.def FLOW_CONFIG=flow/config.mk \
	  $(LAYOUT_RUN) flow/check_floorplan.tcl | tee $(REPORTS)/check_floorplan.txt; exit $${PIPESTATUS[0]}

cts: place
	$(FLOW) cts

global_route: cts
	$(FLOW) $(abspath $(RESULTS))/5_1_grt.odb

route: cts
	$(FLOW) route

# SEAL RING AND FINISH
# The kit's seal ring is drawn at the die size of the floorplan and merged with the layout.
KLAYOUT_ENV = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SEAL_RING = $(RESULTS)/sealring.gds

$(SEAL_RING): $(RESULTS)/2_floorplan.def
	side=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000; exit}' $<); \
	$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
	  -rd width=$$side -rd height=$$side -rd output=$(abspath $@) > $(LOGS)/sealring.log 2>&1
	test -s $@

finish: route $(SEAL_RING)
	$(FLOW) SEAL_GDS=$(abspath $(SEAL_RING)) finish

# HAND-OFF VIEWS
# Each corner's Liberty and SPEF come from a session with that corner alone loaded, so that no view
# takes another corner's delays.
VIEWS = build/views
VIEW_CORNERS = slow typ fast

views: finish
	mkdir -p $(VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner VIEWS_DIR=$(abspath $(VIEWS)) RESULTS_DIR=$(abspath $(RESULTS)) FLOW_CONFIG=flow/config.mk \
	    $(LAYOUT_RUN) flow/views.tcl > $(LOGS)/views_$$corner.log 2>&1 || { tail -20 $(LOGS)/views_$$corner.log; exit 1; }; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/paprika_trk.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/paprika_trk.v
	cp constraints/*.sdc $(VIEWS)/
	ls -l $(VIEWS)

# SIGN-OFF
# A full rebuild from an empty build folder, then the sign-off command on its own output folder.
SIGNOFF_OUT = build/signoff_full

signoff:
	rm -rf $(BUILD) $(VIEWS)
	$(MAKE) views
	signoff run signoff/paprika_trk.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)

# Any single step of the flow by its own name, such as flow-do-4_1_cts, reruns it alone.
flow-%:
	$(FLOW) $*

clean:
	rm -rf $(BUILD)
