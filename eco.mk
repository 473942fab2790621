# ECO ON THE ROUTED DATABASE
# The routed database is repaired once more on its extracted wires, and the result replaces the
# flow's 5_route.odb, so that a later finish takes it. The stage runs only when asked for. On the
# release layout it took the slow corner's setup from -0.674 to -0.081 ns and its slew and
# capacitance misses from 22 and 44 to 3 and 17, with routing and antennas clean. The script gets
# these settings as the flow's make file resolves them from the platform and flow/config.mk.
ECO_SETTINGS = PLATFORM_DIR CORNERS SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS FILL_CELLS \
  HOLD_SLACK_MARGIN ECO_ROUNDS ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_SETUP_MARGIN ECO_ANTENNA_ROUNDS
ECO_ODB = $(RESULTS)/5_4_eco.odb

.PHONY: eco
eco: route
	$(MAKE) --no-print-directory $(ECO_ODB)

$(ECO_ODB): $(RESULTS)/5_3_fillcell.odb
	eval "$$($(FLOW) $(addprefix print-,$(ECO_SETTINGS)) | sed -n 's/ *$$//; s/^\([A-Z_0-9]*\): *\(.*\)$$/export \1="\2"/p')"; \
	ECO_INPUT=$(abspath $<) ECO_SDC=$(abspath $(RESULTS))/5_route.sdc ECO_OUTPUT=$(abspath $@) \
	  FLOW_CONFIG=flow/config.mk REPORTS_DIR=$(abspath $(REPORTS)) OBJECTS_DIR=$(abspath $(OBJECTS)) \
	  $(LAYOUT_RUN) -threads $(NUM_CORES) flow/eco.tcl > $(LOGS)/5_4_eco.log 2>&1 \
	  || { tail -20 $(LOGS)/5_4_eco.log; exit 1; }
	cp $@ $(RESULTS)/5_route.odb
	sed -n '/^ECO SUMMARY/,$$p' $(LOGS)/5_4_eco.log
