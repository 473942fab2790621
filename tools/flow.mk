# SYNTHESIS AND LAYOUT TOOLS
SYNTHESIS_EXE := $(shell command -v gatesyn)
LAYOUT_EXE := $(shell command -v laypnr)
ifeq ($(SYNTHESIS_EXE),)
$(error synthesis tool gatesyn not found)
endif
ifeq ($(LAYOUT_EXE),)
$(error layout tool laypnr not found)
endif

# The flow's own steps run on laypnr, which takes OpenROAD's scripts. The layout hooks source
# LAYOUT_TOOL_TCL for the settings that only this tool has.
FLOW_TOOL_ARGS = OPENROAD_EXE=$(LAYOUT_EXE) LAYOUT_TOOL_TCL=$(abspath tools/layout_settings.tcl)

# Layout scripts outside the flow
LAYOUT_RUN = $(LAYOUT_EXE) -exit -no_splash

# SYNTHESIS
# gatesyn writes the netlist where the flow expects it, and the flow starts from there.
$(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl flow/config.mk
	mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	rm -f $(RESULTS)/1_*
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
	SRAM_MACROS="$(SRAM_MACROS)" \
	DESIGN_NAME=paprika_trk \
	VERILOG_FILES="$(abspath $(RTL_FILES))" \
	SDC_FILE=$(abspath constraints/flow.sdc) \
	RESULTS_DIR=$(abspath $(RESULTS)) REPORTS_DIR=$(abspath $(REPORTS)) NUM_CORES=$(NUM_CORES) \
	$(SYNTHESIS_EXE) --run-record $(abspath $(LOGS))/1_2_synth.json tools/synth.tcl > $(LOGS)/1_2_synth.log 2>&1 \
	  || { tail -20 $(LOGS)/1_2_synth.log; exit 1; }
	grep -h "FLOW-040" $(LOGS)/1_2_synth.log
	echo "source $(abspath constraints/flow.sdc)" > $(RESULTS)/1_2_yosys.sdc
