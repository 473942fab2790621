# START DATABASE
# Release 1.3 is a functional ECO on the routed and filled database of release 1.2, which is
# rebuilt from its own commit with the eight threads that it was built with. The rule looks at the
# DEF's checksum only: a start folder that holds the right DEF is used as it is, and any other
# content is rebuilt.
START = build/start
START_COMMIT = fa765d2
START_DEF_SHA256 = e8b2940e47519b085c23b40e9d63dd6e2aa17fea624c5d8120ee452915c70b1e
START_FILES = 6_final.odb 6_final.def 6_final.sdc 6_final.v 2_floorplan.def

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

# NETLIST PATCH
# The patch takes the start database's netlist to the netlist synthesized from the new RTL. Points
# whose function changed are found by signatures of random patterns, and the whole logic cone of
# each is copied from the new netlist down to registers, clock gates, macros, pads and ties. Each
# round applies the patch to the start database, compares the netlist that this gives with the new
# one by signatures and proves it equal. A point that only the proof finds different (a rare
# condition that no pattern met) is forced into the next round, and so is a point that the proof
# names when it cannot pair the registers of its cone. A register bit that differs forces every bit
# of its register, since the bits share their logic, and a patch of reused logic otherwise took
# more than eight rounds of about 80 command data bits each. A round's patch is taken only when the
# proof passes.
ECO = build/eco
ECO_PATCH_DIR = $(ECO)/patch
ECO_PATCH_TARGET = $(RESULTS)/1_2_yosys.v
ECO_PATCH_ROUNDS = 8
ECO_PATCH_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
# --reuse-logic takes inner nets of a changed cone from the start database where their signatures
# agree. On the final RTL that patch still had 36 points different after two rounds of 64 rounds of
# patterns, where whole copied cones were proven in two.
ECO_PATCH_OPTIONS ?=
ECO_PATCH_GENERATOR = python3 flow/eco_patch.py $(ECO_PATCH_OPTIONS) $(addprefix --liberty ,$(ECO_PATCH_LIBERTY)) \
  --hold scan_en=0 --hold test_mode=0 --ignore-port scan_out

# A patch applied to the start database, written back as a netlist
define eco_patch_apply
ECO_START_DB=$(START)/6_final.odb ECO_PATCH=$(1) ECO_NETLIST=$(2) $(LAYOUT_RUN) flow/eco_patch_apply.tcl
endef

.PHONY: eco_patch eco_patch_equiv

eco_patch: $(ECO_PATCH_DIR)/patch.tcl

$(ECO_PATCH_DIR)/patch.tcl: $(ECO_PATCH_TARGET) $(START)/6_final.v $(START)/6_final.odb flow/eco_patch.py layout_eco.mk tools/equiv.mk \
  flow/eco_patch_apply.tcl flow/netlist_without_ports.py
	rm -rf $(ECO_PATCH_DIR)
	mkdir -p $(ECO_PATCH_DIR)
	@cd $(ECO_PATCH_DIR) && touch forced_points.txt rounds.log
	@for round in $$(seq 1 $(ECO_PATCH_ROUNDS)); do \
	  start=$$(date +%s); \
	  $(ECO_PATCH_GENERATOR) --database $(START)/6_final.v --target $(ECO_PATCH_TARGET) \
	    --force $(ECO_PATCH_DIR)/forced_points.txt --tcl $(ECO_PATCH_DIR)/round.tcl --summary $(ECO_PATCH_DIR)/summary.txt \
	    > $(ECO_PATCH_DIR)/generator.log 2>&1 \
	    || { tail -20 $(ECO_PATCH_DIR)/generator.log; echo "ECO PATCH FAIL: the generator stopped"; exit 1; }; \
	  $(call eco_patch_apply,$(ECO_PATCH_DIR)/round.tcl,$(ECO_PATCH_DIR)/patched.v) > $(ECO_PATCH_DIR)/apply.log 2>&1 \
	    || { tail -20 $(ECO_PATCH_DIR)/apply.log; echo "ECO PATCH FAIL: the patch did not apply"; exit 1; }; \
	  $(ECO_PATCH_GENERATOR) --compare-only --database $(ECO_PATCH_DIR)/patched.v --target $(ECO_PATCH_TARGET) \
	    > $(ECO_PATCH_DIR)/compare.log 2>&1 \
	    || { head -30 $(ECO_PATCH_DIR)/compare.log; echo "ECO PATCH FAIL: the patched netlist differs by signatures"; exit 1; }; \
	  ( $(call eco_patch_check,$(ECO_PATCH_DIR)/equiv,$(ECO_PATCH_DIR)/patched.v,$(ECO_PATCH_TARGET)) ) \
	    > $(ECO_PATCH_DIR)/equiv.log 2>&1; status=$$?; \
	  differences=$$(cat $(ECO_PATCH_DIR)/equiv/differences.txt 2> /dev/null | wc -l); \
	  echo "round $$round: $$(tail -1 $(ECO_PATCH_DIR)/generator.log), equivalence exit $$status with $$differences points different, $$(( $$(date +%s) - start )) s" \
	    | tee -a $(ECO_PATCH_DIR)/rounds.log; \
	  if [ $$status = 0 ]; then \
	    mv $(ECO_PATCH_DIR)/round.tcl $(ECO_PATCH_DIR)/patch.tcl; \
	    sed -n '/^PATCH SUMMARY/,/^$$/p' $(ECO_PATCH_DIR)/summary.txt; \
	    exit 0; \
	  fi; \
	  [ $$status != 0 ] && [ $$differences -gt 0 ] \
	    || { tail -5 $(ECO_PATCH_DIR)/equiv.log; echo "ECO PATCH FAIL: the equivalence check gave no answer (exit $$status)"; exit 1; }; \
	  sed 's/\[[0-9]*\]\(\$$[^:]*:\)/[*]\1/' $(ECO_PATCH_DIR)/equiv/differences.txt | sort -u >> $(ECO_PATCH_DIR)/forced_points.txt; \
	done; \
	echo "ECO PATCH FAIL: the patched netlist still differs after $(ECO_PATCH_ROUNDS) rounds"; exit 1

# The finished patch is applied again on its own and proven equal to the new netlist.
eco_patch_equiv: $(ECO_PATCH_DIR)/patch.tcl
	rm -rf $(ECO_PATCH_DIR)/final
	mkdir -p $(ECO_PATCH_DIR)/final
	$(call eco_patch_apply,$<,$(ECO_PATCH_DIR)/final/patched.v) > $(ECO_PATCH_DIR)/final/apply.log 2>&1 \
	  || { tail -20 $(ECO_PATCH_DIR)/final/apply.log; exit 1; }
	@( $(call eco_patch_check,$(ECO_PATCH_DIR)/final/equiv,$(ECO_PATCH_DIR)/final/patched.v,$(ECO_PATCH_TARGET)) ); \
	  status=$$?; echo "eco_patch_equiv: exit $$status"; exit $$status

# Release 1.2's RTL, synthesized again, must compare equal to the start netlist.
ECO_PATCH_SAME = $(ECO)/patch_same

.PHONY: eco_patch_same

eco_patch_same: $(START)/6_final.v
	rm -rf $(ECO_PATCH_SAME)
	mkdir -p $(ECO_PATCH_SAME)/src
	git archive $(START_COMMIT) rtl | tar -x -C $(ECO_PATCH_SAME)/src
	$(MAKE) --no-print-directory BUILD=$(ECO_PATCH_SAME)/flow RTL_FILES="$$(echo $(ECO_PATCH_SAME)/src/rtl/*.sv)" \
	  $(ECO_PATCH_SAME)/flow/results/1_2_yosys.v
	@$(ECO_PATCH_GENERATOR) --compare-only --database $< --target $(ECO_PATCH_SAME)/flow/results/1_2_yosys.v \
	  > $(ECO_PATCH_SAME)/compare.log 2>&1; status=$$?; \
	head -30 $(ECO_PATCH_SAME)/compare.log; \
	echo "eco_patch_same: $$(tail -1 $(ECO_PATCH_SAME)/compare.log)"; exit $$status

# A copy of the start netlist with one NAND turned into a NOR must give a patch with changed
# points, in which the NAND is taken out.
ECO_PATCH_BAD = $(ECO)/patch_bad

.PHONY: eco_patch_bad

eco_patch_bad: $(START)/6_final.v
	rm -rf $(ECO_PATCH_BAD)
	mkdir -p $(ECO_PATCH_BAD)
	python3 tests/cases/swap_gate_function.py $< $(ECO_PATCH_BAD)/swapped.v | tee $(ECO_PATCH_BAD)/swapped.txt
	@$(ECO_PATCH_GENERATOR) --database $< --target $(ECO_PATCH_BAD)/swapped.v \
	  --tcl $(ECO_PATCH_BAD)/patch.tcl --summary $(ECO_PATCH_BAD)/summary.txt > $(ECO_PATCH_BAD)/generator.log 2>&1 \
	  || { tail -20 $(ECO_PATCH_BAD)/generator.log; echo "eco_patch_bad: FAIL, the generator stopped"; exit 1; }
	@gate=$$(awk '{print $$1; exit}' $(ECO_PATCH_BAD)/swapped.txt); \
	changed=$$(awk '/^  changed points / {print $$3}' $(ECO_PATCH_BAD)/summary.txt); \
	sed -n '/^CHANGED POINTS$$/,/^$$/p' $(ECO_PATCH_BAD)/summary.txt | head -4; \
	if [ "$$changed" -gt 0 ] && grep -q "^  $$gate sg13g2_nand2_1$$" $(ECO_PATCH_BAD)/summary.txt; then \
	  echo "eco_patch_bad: ok, $$changed changed points, $$gate taken out, $$(tail -1 $(ECO_PATCH_BAD)/generator.log)"; \
	else \
	  echo "eco_patch_bad: FAIL, $$changed changed points and $$gate is not among the removed cells"; exit 1; \
	fi

# LAYOUT ECO
# The patch is applied on the start database with every start cell locked, spares are added in the
# space left, and only the touched nets are routed again. Each stage writes its own database, and
# make starts again from the first stage whose inputs changed.
ECO_RESULTS = $(ECO)/results
ECO_LOGS = $(ECO)/logs
ECO_REPORTS = $(ECO)/reports
ECO_OBJECTS = $(ECO)/objects

# PATCH
# The layout takes the netlist patch above. ECO_PATCH=tests/cases/layout_eco_patch.tcl gives the
# layout's own small test patch instead, whose layout does not match the new RTL.
ECO_PATCH ?= $(ECO_PATCH_DIR)/patch.tcl

.PHONY: patch
patch: $(ECO_PATCH)

# About 1% of release 1.2's 59,429 cells after synthesis.
ECO_SPARE_CELLS = 600
ECO_HOST_REGS = u_core.u_regs
ECO_REVISION_TIES = *u_rev_*
ECO_REVISION_BITS = 8
ECO_TREE_REACH = 100
# Routing of every signal net again on the kept placement (see flow/layout_eco_place.tcl), or
# "touched" for the touched nets alone.
ECO_REROUTE = all

ECO_PLACE = $(ECO_RESULTS)/6_1_1_place.odb
ECO_ROUTE = $(ECO_RESULTS)/6_1_2_route.odb
ECO_FILL = $(ECO_RESULTS)/6_1_fill.odb

# Settings of the flow, as its make file resolves them from the platform and flow/config.mk.
ECO_FLOW_SETTINGS = PLATFORM_DIR CORNERS SLOW_LIB_FILES FAST_LIB_FILES FILL_CELLS SPARE_HALO \
  RESERVED_SQUARE ECO_ANTENNA_ROUNDS GLOBAL_ROUTE_ARGS
ECO_ENV = eval "$$($(FLOW) $(addprefix print-,$(ECO_FLOW_SETTINGS)) | sed -n 's/ *$$//; s/^\([A-Z_0-9]*\): *\(.*\)$$/export \1="\2"/p')"; \
  export FLOW_DIR=$(abspath flow) FLOW_CONFIG=$(abspath flow/config.mk) \
  ECO_START_ODB=$(abspath $(START))/6_final.odb ECO_START_SDC=$(abspath $(START))/6_final.sdc \
  ECO_PATCH=$(abspath $(ECO_PATCH)) ECO_SPARE_CELLS=$(ECO_SPARE_CELLS) ECO_HOST_REGS=$(ECO_HOST_REGS) \
  ECO_REVISION_TIES='$(ECO_REVISION_TIES)' ECO_REVISION_BITS=$(ECO_REVISION_BITS) ECO_TREE_REACH=$(ECO_TREE_REACH) ECO_REROUTE=$(ECO_REROUTE) ECO_NET_PREFIX=eco_net_ \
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

# The incremental global route writes its congestion report beside the placed database.
$(ECO_REPORTS)/congestion.rpt: $(ECO_PLACE)
	@test -f $@ || { echo "ECO FAIL: the placement stage wrote no $@"; exit 1; }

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

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.def
	@test -s $@ || { echo "ECO FAIL: the final report wrote no $@"; exit 1; }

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

# RELEASE 1.3
# The layout ECO on release 1.2's kept placement did not route (runs/2026-12-24-layout-eco-1.3.rst),
# so release 1.3 is the full layout flow on the new RTL, with the spares placed by the flow. The
# hand-off views and every check after the layout read FINAL_RESULTS. The ECO's own chain stays:
# FINAL_RESULTS=$(ECO_RESULTS) FINAL_FLOORPLAN=$(START)/2_floorplan.def FINAL_LAYOUT=release_layout
# reads the ECO's final database instead.
FINAL_RESULTS ?= $(RESULTS)
FINAL_FLOORPLAN ?= $(RESULTS)/2_floorplan.def
FINAL_LAYOUT ?= finish

.PHONY: release_layout
release_layout: $(RESULTS)/1_2_yosys.v start patch layout_eco_finish
