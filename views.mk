# HAND-OFF VIEWS
# Each corner's Liberty comes from a session with that corner alone loaded, so that no view takes
# another corner's delays. The parasitics are extracted by OpenROAD from the final DEF, because
# the layout tool's own extraction read 0.42 ns more setup slack at the slow corner than the
# sign-off's extraction of the same layout.
VIEWS ?= build/views
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift mbist
VIEW_SDC = $(sort $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc \
  $(addprefix constraints/,$(shell grep -ho '[a-z_]*\.sdc' constraints/$(mode).sdc))))
VIEW_FILES = paprika_trk.gds paprika_trk.lef paprika_trk.v paprika_trk_supply.v source.sha256 \
  $(foreach corner,$(VIEW_CORNERS),paprika_trk_$(corner).lib paprika_trk_$(corner).spef) \
  paprika_trk_slow.slack $(notdir $(VIEW_SDC))
VIEW_ENV = VIEWS_DIR=$(abspath $(VIEWS)) RESULTS_DIR=$(abspath $(FINAL_RESULTS)) FLOW_CONFIG=flow/config.mk
EXTRACTION_RUN = openroad -exit -no_splash -threads $(NUM_CORES)
PYTHON_EXE ?= python3

.PHONY: views views_check pinout

views: $(FINAL_LAYOUT)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS) $(LOGS)
	$(VIEW_ENV) $(EXTRACTION_RUN) flow/views_spef.tcl > $(LOGS)/views_spef.log 2>&1 \
	  || { tail -20 $(LOGS)/views_spef.log; exit 1; }
	for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner $(VIEW_ENV) $(LAYOUT_RUN) -threads $(NUM_CORES) flow/views.tcl > $(LOGS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/views_$$corner.log; exit 1; }; \
	done
	cp $(FINAL_RESULTS)/6_final.gds $(VIEWS)/paprika_trk.gds
	cp $(VIEW_SDC) $(VIEWS)/
	cd $(FINAL_RESULTS) && sha256sum 6_final.def > $(abspath $(VIEWS))/source.sha256
	ls -l $(VIEWS)

# READ-BACK
# The views are read in fresh sessions, as an integrator reads them: the LEF against the GDS in
# KLayout, and the netlist with the kit's and the SRAMs' slow Liberty, the slow SPEF and the
# func SDC in OpenSTA. The slack must come within 10 ps of the sign-off report of the same DEF,
# or of the layout tool's figure where that report is missing.
SIGNOFF_REPORT ?= build/signoff_full/report.json
VIEWS_CHECK = build/checks/views

views_check:
	@mkdir -p $(VIEWS_CHECK); missing=0; \
	for view in $(VIEW_FILES); do \
	  test -s $(VIEWS)/$$view || { echo "VIEWS FAIL: $(VIEWS)/$$view is missing or empty"; missing=1; }; \
	done; \
	[ $$missing = 0 ] || { echo "views_check FAIL"; exit 1; }; \
	failed=0; \
	$(PYTHON_EXE) flow/views_readback.py $(VIEWS)/paprika_trk.lef $(VIEWS)/paprika_trk.gds \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map > $(VIEWS_CHECK)/layout.log 2>&1; status=$$?; \
	cat $(VIEWS_CHECK)/layout.log; \
	grep -q "^VIEWS PASS layout" $(VIEWS_CHECK)/layout.log && [ $$status = 0 ] || failed=1; \
	VIEWS_DIR=$(abspath $(VIEWS)) SIGNOFF_REPORT=$(abspath $(SIGNOFF_REPORT)) FLOW_CONFIG=flow/config.mk \
	  sta -no_splash -exit -threads $(NUM_CORES) flow/views_readback.tcl > $(VIEWS_CHECK)/timing.log 2>&1; status=$$?; \
	grep -E "^(VIEWS|check |setup |hold |with |reference|[a-z_.]+ read|.*timed another)" $(VIEWS_CHECK)/timing.log; \
	grep -q "^VIEWS PASS timing" $(VIEWS_CHECK)/timing.log && [ $$status = 0 ] || failed=1; \
	[ $$failed = 0 ] && echo "views_check PASS" || { echo "views_check FAIL"; exit 1; }

# SPI PORT PATHS
# A report of the worst SPI input paths of each corner from the views, with their clock edges.
SPI_PATHS = build/checks/spi_paths

.PHONY: spi_paths
spi_paths:
	@mkdir -p $(SPI_PATHS); \
	for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner VIEWS_DIR=$(abspath $(VIEWS)) FLOW_CONFIG=flow/config.mk \
	    sta -no_splash -exit -threads $(NUM_CORES) flow/spi_paths.tcl > $(SPI_PATHS)/$$corner.log 2>&1 \
	    || { tail -20 $(SPI_PATHS)/$$corner.log; exit 1; }; \
	  grep -q "^SPI PATHS DONE" $(SPI_PATHS)/$$corner.log || { tail -20 $(SPI_PATHS)/$$corner.log; exit 1; }; \
	  grep -E "^== " $(SPI_PATHS)/$$corner.log; \
	done

# PINOUT
# doc/pinout.rst is written from the final routed database.
pinout:
	PINOUT_DB=$(abspath $(FINAL_RESULTS))/6_final.odb PINOUT_FILE=$(abspath doc/pinout.rst) \
	  $(LAYOUT_RUN) flow/pinout.tcl > $(LOGS)/pinout.log 2>&1 || { tail -20 $(LOGS)/pinout.log; exit 1; }
	@tail -1 $(LOGS)/pinout.log
