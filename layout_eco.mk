# START DATABASE
# Release 1.3 is a functional ECO on the routed and filled database of release 1.2, which is
# rebuilt from its own commit with the eight threads that it was built with. The rule looks at the
# DEF's checksum only: a start folder that holds the right DEF is used as it is, and any other
# content is rebuilt.
START = build/start
START_COMMIT = fa765d2
START_DEF_SHA256 = e8b2940e47519b085c23b40e9d63dd6e2aa17fea624c5d8120ee452915c70b1e
START_FILES = 6_final.odb 6_final.def 6_final.sdc 2_floorplan.def

.PHONY: start start_check

start: $(START)/6_final.def

start_check:

$(START)/6_final.def: start_check
	@if echo "$(START_DEF_SHA256)  $@" | sha256sum --check --status 2> /dev/null; then \
	  echo "start: $@ is release 1.2's"; \
	else \
	  echo "start: rebuilding release 1.2 from $(START_COMMIT) in $(START)/src"; \
	  rm -rf $(START); \
	  mkdir -p $(START)/src; \
	  git archive $(START_COMMIT) | tar -x -C $(START)/src; \
	  env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS make -C $(START)/src NUM_CORES=8 finish > $(START)/build.log 2>&1 \
	    || { tail -30 $(START)/build.log; echo "START FAIL: the flow of $(START_COMMIT) stopped"; exit 1; }; \
	  for file in $(START_FILES); do cp $(START)/src/build/flow/results/$$file $(START)/ || exit 1; done; \
	  if ! echo "$(START_DEF_SHA256)  $@" | sha256sum --check --status; then \
	    echo "START FAIL: $@ has sha256 $$(sha256sum < $@ | cut -c1-64), release 1.2 has $(START_DEF_SHA256)"; \
	    exit 1; \
	  fi; \
	  echo "start: $@ is release 1.2's"; \
	fi

$(addprefix $(START)/,$(filter-out 6_final.def,$(START_FILES))): $(START)/6_final.def
	@test -s $@ || { echo "START FAIL: $@ is missing"; exit 1; }

# LAYOUT ECO
# The patch is applied on the start database with every start cell locked, spares are added in the
# space left, and only the touched nets are routed again. Each stage writes its own database, and
# make starts again from the first stage whose inputs changed.
ECO = build/eco
ECO_RESULTS = $(ECO)/results
ECO_LOGS = $(ECO)/logs
ECO_REPORTS = $(ECO)/reports
ECO_OBJECTS = $(ECO)/objects
ECO_PATCH ?= tests/cases/layout_eco_patch.tcl
# About 1% of release 1.2's 59,429 cells after synthesis.
ECO_SPARE_CELLS = 600
ECO_HOST_REGS = u_core.u_regs
ECO_REVISION_TIES = *u_rev_*
ECO_REVISION_BITS = 8
ECO_TREE_REACH = 100

ECO_PLACE = $(ECO_RESULTS)/6_1_1_place.odb
ECO_ROUTE = $(ECO_RESULTS)/6_1_2_route.odb
ECO_FILL = $(ECO_RESULTS)/6_1_fill.odb

# Settings of the flow, as its make file resolves them from the platform and flow/config.mk.
ECO_FLOW_SETTINGS = PLATFORM_DIR CORNERS SLOW_LIB_FILES FAST_LIB_FILES FILL_CELLS MACRO_PLACE_HALO \
  RESERVED_SQUARE ECO_ANTENNA_ROUNDS
ECO_ENV = eval "$$($(FLOW) $(addprefix print-,$(ECO_FLOW_SETTINGS)) | sed -n 's/ *$$//; s/^\([A-Z_0-9]*\): *\(.*\)$$/export \1="\2"/p')"; \
  export FLOW_DIR=$(abspath flow) FLOW_CONFIG=$(abspath flow/config.mk) \
  ECO_START_ODB=$(abspath $(START))/6_final.odb ECO_START_SDC=$(abspath $(START))/6_final.sdc \
  ECO_PATCH=$(abspath $(ECO_PATCH)) ECO_SPARE_CELLS=$(ECO_SPARE_CELLS) ECO_HOST_REGS=$(ECO_HOST_REGS) \
  ECO_REVISION_TIES='$(ECO_REVISION_TIES)' ECO_REVISION_BITS=$(ECO_REVISION_BITS) ECO_TREE_REACH=$(ECO_TREE_REACH) \
  ECO_PLACE_ODB=$(abspath $(ECO_PLACE)) ECO_ROUTE_ODB=$(abspath $(ECO_ROUTE)) ECO_FILL_ODB=$(abspath $(ECO_FILL)) \
  ECO_FILL_SDC=$(abspath $(ECO_RESULTS))/6_1_fill.sdc ECO_REPORTS=$(abspath $(ECO_REPORTS)) \
  ECO_OBJECTS=$(abspath $(ECO_OBJECTS))

define eco_stage
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(ECO_OBJECTS)
	@$(ECO_ENV); start=$$(date +%s); \
	$(LAYOUT_RUN) -threads $(NUM_CORES) flow/layout_eco_$(1).tcl > $(ECO_LOGS)/$(2).log 2>&1; status=$$?; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee $(ECO_LOGS)/$(2).time; \
	sed -n '/^LAYOUT ECO/,$$p' $(ECO_LOGS)/$(2).log; \
	[ $$status = 0 ] || { tail -20 $(ECO_LOGS)/$(2).log; exit 1; }
endef

.PHONY: layout_eco layout_eco_timing layout_eco_finish check_spares check_spares_bad

layout_eco: layout_eco_finish
	$(MAKE) --no-print-directory layout_eco_timing

$(ECO_PLACE): $(START)/6_final.odb $(START)/6_final.sdc $(ECO_PATCH) flow/layout_eco_place.tcl flow/spare_cells.tcl \
  flow/corridor_members.tcl flow/global_route_pre.tcl flow/path_report.tcl
	$(call eco_stage,place,6_1_1_place)

$(ECO_ROUTE): $(ECO_PLACE) flow/layout_eco_route.tcl
	$(call eco_stage,route,6_1_2_route)

# The constraints are release 1.2's, since the patch changes no port or clock.
$(ECO_FILL): $(ECO_ROUTE) flow/layout_eco_fill.tcl
	$(call eco_stage,fill,6_1_3_fill)
	cp $(START)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc

layout_eco_timing: $(ECO_FILL) flow/layout_eco_timing.tcl flow/views_spef.tcl
	$(call eco_stage,timing,6_1_4_timing)

# SPARE CHECK
# The spares and the metal revision ties of a database are held to their placement and tie rules.
CHECK_SPARES_DB ?= $(ECO_FILL)

check_spares:
	@$(ECO_ENV); CHECK_DB=$(abspath $(CHECK_SPARES_DB)) $(LAYOUT_RUN) flow/check_spares.tcl 2>&1 \
	  | grep -E '^(\S+ +(ok|FAIL) |SPARES|Error)'; exit $${PIPESTATUS[0]}

# The check must fail on a copy of the ECO's database with known faults.
check_spares_bad:
	MAKE="$(MAKE) --no-print-directory" LAYOUT_RUN="$(LAYOUT_RUN)" CHECK_SPARES_DB=$(CHECK_SPARES_DB) \
	  ECO_REVISION_TIES='$(ECO_REVISION_TIES)' tests/cases/check_spares_bad.sh

# FINISH
# The flow's own final report and GDS merge run on the ECO's folders, with the seal ring drawn at
# the start database's die size. Density fill follows on the merged GDS.
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ECO)) \
  RESULTS_DIR=$(abspath $(ECO_RESULTS)) LOG_DIR=$(abspath $(ECO_LOGS)) \
  REPORTS_DIR=$(abspath $(ECO_REPORTS)) OBJECTS_DIR=$(abspath $(ECO_OBJECTS)) \
  NUM_CORES=$(NUM_CORES) $(FLOW_TOOL_ARGS)
ECO_SEAL_RING = $(ECO_RESULTS)/sealring.gds

$(ECO_SEAL_RING): $(START)/2_floorplan.def
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	side=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000; exit}' $<); \
	$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
	  -rd width=$$side -rd height=$$side -rd output=$(abspath $@) > $(ECO_LOGS)/sealring.log 2>&1
	test -s $@

$(ECO_RESULTS)/6_final.def: $(ECO_FILL)
	$(ECO_FLOW) do-6_report > $(ECO_LOGS)/6_report_make.log 2>&1 || { tail -20 $(ECO_LOGS)/6_report_make.log; exit 1; }
	test -s $@

$(ECO_RESULTS)/6_1_merged.gds: $(ECO_RESULTS)/6_final.def $(ECO_SEAL_RING)
	$(ECO_FLOW) SEAL_GDS=$(abspath $(ECO_SEAL_RING)) do-gds > $(ECO_LOGS)/6_gds_make.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/6_gds_make.log; exit 1; }
	test -s $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_merged.gds flow/fill.py
	$(PYTHON_EXE) flow/fill.py --input $< --def $(ECO_RESULTS)/6_final.def \
	  --config flow/config.mk --output $@ > $(ECO_LOGS)/6_fill.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/6_fill.log; exit 1; }
	tail -n 20 $(ECO_LOGS)/6_fill.log

layout_eco_finish: $(ECO_RESULTS)/6_final.gds
