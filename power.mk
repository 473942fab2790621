# POWER INTEGRITY
# The newest legal database is checked. Placement-stage figures are estimates, and the final
# routed database gives the figures that are handed over.
POWER ?= build/power
ifeq ($(origin POWER_DB),undefined)
POWER_DB := $(firstword $(wildcard $(RESULTS)/6_final.odb $(RESULTS)/5_route.odb $(RESULTS)/5_1_grt.odb \
  $(RESULTS)/4_cts.odb $(RESULTS)/3_place.odb))
endif
POWER_LOADS ?= workload mbist_group0 mbist_group1 mbist_group2
POWER_SCALE ?= 1.25
POWER_COMMIT ?= $(shell git describe --always --dirty 2> /dev/null || echo unknown)
PYTHON_EXE ?= python3

# The sign-off's power table of the same layout (power/instances.tsv in its output folder). When it
# is given, the workload's report fails unless the load on the grid covers the sign-off's core power.
POWER_SIGNOFF ?=

.PHONY: ir_em power_activity

# The database is copied first, so that a layout run that rewrites the results folder meanwhile
# cannot give the netlist and the grid different databases.
POWER_COPY = $(POWER)/database/$(notdir $(POWER_DB))

$(POWER_COPY): $(POWER_DB)
	@test -n "$(POWER_DB)" || { echo "ir_em FAIL: no placed database in $(RESULTS)"; exit 1; }
	rm -rf $(POWER)/database
	mkdir -p $(POWER)/database
	cp $(POWER_DB) $@

$(POWER)/netlist.v: $(POWER_COPY) flow/power_netlist.tcl
	rm -rf $(POWER)/parasitics
	mkdir -p $(POWER)/parasitics
	IR_DB=$< IR_NETLIST=$@ IR_DEF=$(POWER)/parasitics/6_final.def $(LAYOUT_RUN) flow/power_netlist.tcl \
	  > $(POWER)/netlist.log 2>&1 || { tail -5 $(POWER)/netlist.log; exit 1; }

# A routed database is extracted in OpenROAD by the script of the hand-off views (EXTRACTION_RUN
# in views.mk), which reads 6_final.def whatever the stage, and the typical SPEF is read with it.
# The grid analysis refuses a routed database without it.
POWER_SPEF = $(POWER)/parasitics/paprika_trk_typ.spef

$(POWER)/parasitics/done: $(POWER)/netlist.v flow/views_spef.tcl
	rm -f $@ $(POWER_SPEF)
	if [ -f $(POWER)/parasitics/6_final.def ]; then \
	  VIEWS_DIR=$(abspath $(POWER)/parasitics) RESULTS_DIR=$(abspath $(POWER)/parasitics) FLOW_CONFIG=flow/config.mk \
	    $(EXTRACTION_RUN) flow/views_spef.tcl > $(POWER)/parasitics/extraction.log 2>&1 \
	    || { tail -5 $(POWER)/parasitics/extraction.log; exit 1; }; \
	fi
	touch $@

# Both bench runs are simulated on the netlist of the checked database.
$(POWER)/activity/workload.saif: $(POWER)/netlist.v tests/power_window.sv tools/activity.sh
	SRAM_MACROS="$(SRAM_MACROS)" tools/activity.sh workload $< $(POWER)/activity

$(POWER)/activity/mbist_group0.saif: $(POWER)/netlist.v tests/power_window.sv tools/activity.sh
	SRAM_MACROS="$(SRAM_MACROS)" tools/activity.sh mbist $< $(POWER)/activity

power_activity: $(POWER)/activity/workload.saif $(POWER)/activity/mbist_group0.saif

# Every load is checked, and the target fails afterwards if any of them missed. The drop and
# current-density reports of all loads are then gathered in drop_report.txt and current_report.txt.
# POWER_COMMIT names the commit that the database was built from, the checkout's own by default.
ir_em: power_activity $(POWER_COPY) $(POWER)/parasitics/done
	@failed=0; \
	for load in $(POWER_LOADS); do \
	  rm -rf $(POWER)/$$load; \
	  case $$load in \
	    workload) sdc=constraints/func.sdc; signoff_power=$(POWER_SIGNOFF) ;; \
	    *) sdc=constraints/mbist.sdc; signoff_power= ;; \
	  esac; \
	  IR_DB=$(POWER_COPY) IR_LOAD=$$load IR_ACTIVITY=$(POWER)/activity/$$load.saif IR_SCOPE=paprika_tb/dut \
	    IR_SDC=$$sdc IR_SPEF=$(POWER_SPEF) IR_SIGNOFF_POWER=$$signoff_power \
	    IR_SCALE=$(POWER_SCALE) IR_OUT=$(POWER)/$$load IR_THREADS=$(NUM_CORES) \
	    IR_COMMIT=$(POWER_COMMIT) $(LAYOUT_RUN) flow/ir_em.tcl > $(POWER)/$$load.log 2>&1 \
	    || { echo "ir_em $$load FAIL: the grid analysis did not run, see $(POWER)/$$load.log"; failed=1; continue; }; \
	  $(PYTHON_EXE) flow/ir_em_report.py $(POWER)/$$load || failed=1; \
	done; \
	$(PYTHON_EXE) flow/ir_em_report.py --gather $(POWER) $(POWER_LOADS) || failed=1; \
	exit $$failed
