# ECO ON THE ROUTED DATABASE
# The routed database is repaired on its extracted wires in rounds, and the best round replaces
# the flow's 5_route.odb, which the finish stage takes. It is a stage of the flow: finish depends
# on it. On the layout of trial x33 it took the slow corner's setup from -0.352 ns (its own
# extraction) to +0.015 ns (the sign-off's), and the pins over a slew or capacitance limit from
# 40 and 39 to none, with routing and antennas clean. The script gets these settings as the
# flow's make file resolves them from the platform and flow/config.mk.
ECO_SETTINGS = PLATFORM_DIR CORNERS SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS FILL_CELLS \
  HOLD_SLACK_MARGIN ECO_ROUNDS ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_SETUP_TARGET ECO_SETUP_MARGIN ECO_ANTENNA_ROUNDS
ECO_ODB = $(RESULTS)/5_4_eco.odb

.PHONY: eco
eco: route
	$(MAKE) --no-print-directory $(ECO_ODB)

$(ECO_ODB): $(RESULTS)/5_3_fillcell.odb flow/eco.tcl flow/clock_balance.tcl flow/sink_helpers.tcl tools/eco_settings.tcl flow/views_spef.tcl \
  flow/corridor_members.tcl
	eval "$$($(FLOW) $(addprefix print-,$(ECO_SETTINGS)) | sed -n 's/ *$$//; s/^\([A-Z_0-9]*\): *\(.*\)$$/export \1="\2"/p')"; \
	ECO_TOOL_TCL=$(abspath tools/eco_settings.tcl) ECO_INPUT=$(abspath $<) ECO_SDC=$(abspath $(RESULTS))/5_route.sdc ECO_OUTPUT=$(abspath $@) \
	  FLOW_CONFIG=flow/config.mk REPORTS_DIR=$(abspath $(REPORTS)) OBJECTS_DIR=$(abspath $(OBJECTS)) \
	  $(LAYOUT_RUN) -threads $(NUM_CORES) flow/eco.tcl > $(LOGS)/5_4_eco.log 2>&1 \
	  || { tail -20 $(LOGS)/5_4_eco.log; exit 1; }
	cp $@ $(RESULTS)/5_route.odb
	sed -n '/^ECO SUMMARY/,$$p' $(LOGS)/5_4_eco.log
