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
include fill.mk
include eco.mk
include layout_eco.mk
include pictures.mk
include views.mk
include upset.mk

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
LAYOUT_INPUTS := flow/config.mk $(filter-out $(addprefix flow/,check_floorplan.tcl views.tcl eco.tcl clock_balance.tcl clock_report.tcl corner_libraries.tcl check_place.tcl ir_em.tcl power_netlist.tcl),$(wildcard flow/*.tcl)) $(SDC_FILES) \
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

finish: eco $(SEAL_RING)
	$(FLOW) SEAL_GDS=$(abspath $(SEAL_RING)) finish
	$(MAKE) --no-print-directory fill

# WIDE LINE SPACE
# TM2.bR on the final GDS, which the kit's deck does not report (flow/wide_space.drc).
WIDE_SPACE_GDS ?= $(FINAL_RESULTS)/6_final.gds

.PHONY: wide_space
wide_space:
	@test -s $(WIDE_SPACE_GDS) || { echo "wide_space: $(WIDE_SPACE_GDS) missing"; echo "WIDE SPACE FAIL"; exit 1; }
	@mkdir -p build/checks
	klayout -b -r flow/wide_space.drc -rd input=$(abspath $(WIDE_SPACE_GDS)) > build/checks/wide_space.txt 2>&1; \
	  status=$$?; cat build/checks/wide_space.txt; \
	  [ $$status = 0 ] && tail -n 1 build/checks/wide_space.txt | grep -q "^WIDE SPACE PASS$$"

# CLOCK INSERTION AND SKEW
# Each corner is read alone with its own parasitics from the hand-off views, in the functional
# and the shift mode. Skew is the spread of the registers' clock arrivals.
CLOCK_CORNERS = slow typ fast
CLOCK_MODES = func shift
CLOCK_INSERTION_LIMIT ?= 3.5
CLOCK_SKEW_LIMIT ?= 0.6
CLOCK_DIR = build/checks/clock

.PHONY: clock_report
clock_report:
	@mkdir -p $(CLOCK_DIR); failed=0; \
	for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
	  CORNER=$$corner CLOCK_MODE=$$mode CLOCK_DB=$(FINAL_RESULTS)/6_final.odb CLOCK_SPEF=$(VIEWS)/paprika_trk_$$corner.spef \
	    CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) FLOW_CONFIG=flow/config.mk \
	    $(LAYOUT_RUN) flow/clock_report.tcl > $(CLOCK_DIR)/$$mode.$$corner.log 2>&1; status=$$?; \
	  grep -E "^(mode|func|shift|CLOCK|register)" $(CLOCK_DIR)/$$mode.$$corner.log; \
	  grep -q "^CLOCK PASS" $(CLOCK_DIR)/$$mode.$$corner.log && [ $$status = 0 ] || failed=1; \
	done; done; \
	[ $$failed = 0 ] && echo "clock_report PASS" || { echo "clock_report FAIL"; exit 1; }

# SIGN-OFF
# A full rebuild from an empty build folder, then the sign-off command on its own output folder,
# then the project's own checks on the routed chip. The drop and current check runs once the
# sign-off has ended, since it holds its load against the sign-off's power table, and last the
# views are read back against the sign-off's slack. Every step runs, and the target fails at the
# end if any of them failed.
SIGNOFF_OUT = build/signoff_full
OWN_CHECKS = scan_shift reset_x final_utilization clock_report check_spares wide_space

.PHONY: final_utilization
final_utilization:
	FINAL_LAYOUT=1 DEF_FILE=$(FINAL_RESULTS)/6_final.def FLOORPLAN_DEF_FILE=$(FINAL_FLOORPLAN) FLOW_CONFIG=flow/config.mk \
	  $(LAYOUT_RUN) flow/check_floorplan.tcl | tee $(REPORTS)/final_floorplan.txt; exit $${PIPESTATUS[0]}

signoff:
	rm -rf $(BUILD) $(ECO) $(VIEWS) build/checks build/power $(SIGNOFF_OUT)
	$(MAKE) views
	$(MAKE) start
	@mkdir -p build/checks; failed=0; \
	signoff run signoff/paprika_trk.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT) > build/checks/signoff.log 2>&1 & \
	signoff_pid=$$!; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check PLACED_ODB=$(abspath $(FINAL_RESULTS))/6_final.odb POWER_DB=$(FINAL_RESULTS)/6_final.odb CHECK_SPARES_DB=$(FINAL_RESULTS)/6_final.odb \
	    > build/checks/$$check.log 2>&1 && result=passed || { result=FAILED; failed=1; }; \
	  echo "== $$check: $$result (build/checks/$$check.log)"; tail -n 12 build/checks/$$check.log | sed 's/^/   /'; \
	done; \
	wait $$signoff_pid; \
	$(MAKE) --no-print-directory ir_em PLACED_ODB=$(abspath $(FINAL_RESULTS))/6_final.odb POWER_DB=$(FINAL_RESULTS)/6_final.odb CHECK_SPARES_DB=$(FINAL_RESULTS)/6_final.odb \
	  POWER_SIGNOFF=$(SIGNOFF_OUT)/power/instances.tsv > build/checks/ir_em.log 2>&1 \
	  && result=passed || { result=FAILED; failed=1; }; \
	echo "== ir_em: $$result (build/checks/ir_em.log)"; tail -n 12 build/checks/ir_em.log | sed 's/^/   /'; \
	$(MAKE) --no-print-directory views_check SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json > build/checks/views_check.log 2>&1 \
	  && result=passed || { result=FAILED; failed=1; }; \
	echo "== views_check: $$result (build/checks/views_check.log)"; tail -n 12 build/checks/views_check.log | sed 's/^/   /'; \
	echo "== signoff run (build/checks/signoff.log)"; tail -n 80 build/checks/signoff.log; \
	tail -n 1 build/checks/signoff.log | grep -q "^SIGNOFF PASS" || failed=1; \
	exit $$failed

# Any single step of the flow by its own name, such as flow-do-4_1_cts, reruns it alone.
flow-%:
	$(FLOW) $*

clean:
	rm -rf $(BUILD)
