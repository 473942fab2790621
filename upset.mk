# UPSET RUNS
# Each upset of the memory command path runs on release 1.2's RTL, which must fail with a wrong
# word stored, and on the current RTL, which must pass, in both simulators. The injector forces
# RTL hierarchy, so the runs take RTL only.
UPSET_DIR ?= build/upset
UPSET_RELEASE_COMMIT ?= fa765d2
UPSET_SITES = wrapper_enable wrapper_address engine_address fix_gate
UPSET_THREADS ?= 3
UPSET_PERIOD := $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
UPSET_PLUSARGS = +test=blocked +period_ns=$(UPSET_PERIOD)

UPSET_OLD_RTL = $(UPSET_DIR)/release_1.2/rtl
UPSET_BENCH = tb/paprika_sram_models.sv tb/paprika_sram_check.sv tb/paprika_tb_pkg.sv \
  tb/paprika_spi_host.sv tb/paprika_sample_driver.sv tb/paprika_tb.sv tests/paprika_upset_tb.sv
UPSET_KIT = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/,sg13g2_stdcell/verilog/sg13g2_udp.v \
  sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_io/verilog/sg13g2_io.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v)

upset_rtl = $(if $(filter 1.2,$(1)),$(UPSET_OLD_RTL),rtl)

.PHONY: upset upset_runs fill_upset reset_mutant

$(UPSET_OLD_RTL)/.stamp:
	rm -rf $(UPSET_DIR)/release_1.2
	mkdir -p $(UPSET_DIR)/release_1.2
	git archive $(UPSET_RELEASE_COMMIT) rtl | tar -x -C $(UPSET_DIR)/release_1.2
	touch $@

# VERILATOR
# The C++ is compiled at -O0. Most of the model lands in one C++ file of about 10 MB, which took
# over five minutes at the default level. At -O0 a build takes under two minutes and a run about
# four times as long.
UPSET_VERILATOR_OPT ?= -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# The pads' inout pins meet the top's input ports, which Verilator takes as assignments to an
# input (ASSIGNIN) unless that warning is off.
define upset_verilator
$(UPSET_DIR)/verilator_$(1)/Vpaprika_upset_tb: $(UPSET_BENCH) $(if $(filter 1.2,$(1)),$(UPSET_OLD_RTL)/.stamp,$(RTL_FILES))
	@echo "upset build $$@"
	@rm -rf $(UPSET_DIR)/verilator_$(1)
	@mkdir -p $(UPSET_DIR)/verilator_$(1)
	@verilator --binary --timing -j $(UPSET_THREADS) $(UPSET_VERILATOR_OPT) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-ASSIGNIN --timescale 1ns/1ps --top-module paprika_upset_tb --Mdir $(UPSET_DIR)/verilator_$(1) \
	  $(UPSET_KIT) $$(sort $$(wildcard $(call upset_rtl,$(1))/*.sv)) $(UPSET_BENCH) \
	  > $(UPSET_DIR)/verilator_$(1).log 2>&1 || { tail -n 20 $(UPSET_DIR)/verilator_$(1).log; exit 1; }
endef

$(eval $(call upset_verilator,1.2))
$(eval $(call upset_verilator,1.3))

# RUNS
# A run's log ends with the exit status. Every run goes on after a failure, since release 1.2 is
# expected to fail.
define upset_run
$(UPSET_DIR)/verilator_$(1)_$(2).log: $(UPSET_DIR)/verilator_$(1)/Vpaprika_upset_tb
	@echo "upset run $$@"
	@$$< $(UPSET_PLUSARGS) +upset=$(2) > $$@ 2>&1; echo "exit $$$$?" >> $$@

$(UPSET_DIR)/four_state_$(1)_$(2).log: $(UPSET_BENCH) $(if $(filter 1.2,$(1)),$(UPSET_OLD_RTL)/.stamp,$(RTL_FILES))
	@echo "upset run $$@"
	@UPSET_THREADS=$(UPSET_THREADS) tools/upset_sim.sh $$@ $(UPSET_DIR)/four_state_cache_$(1) \
	  $(call upset_rtl,$(1)) $(UPSET_PLUSARGS) +upset=$(2) > /dev/null || true

UPSET_LOGS += $(foreach simulator,verilator four_state,$(UPSET_DIR)/$(simulator)_$(1)_$(2).log)
endef

$(foreach release,1.2 1.3,$(foreach site,$(UPSET_SITES),$(eval $(call upset_run,$(release),$(site)))))

upset_runs: $(UPSET_LOGS)

# VERDICT
# Release 1.3 passes with no wrong word. Release 1.2 fails with at least one wrong word stored,
# so that a run cannot count as failed for a missing name or a crash alone.
upset: upset_runs
	@failed=0; \
	printf "%-16s %-11s %-26s %s\n" site simulator "release 1.2" "release 1.3"; \
	for site in $(UPSET_SITES); do for simulator in four_state verilator; do \
	  for release in 1.2 1.3; do \
	    log=$(UPSET_DIR)/$${simulator}_$${release}_$$site.log; \
	    words=$$(sed -n "s/^UPSET $$site wrong words \([0-9]*\)$$/\1/p" $$log); \
	    if grep -q "^exit 0$$" $$log && grep -q "^BENCH PASS$$" $$log && ! grep -q "^BENCH FAIL" $$log \
	       && [ "$$words" = 0 ]; then result=PASS; \
	    elif grep -q "^exit 0$$" $$log && grep -q "^BENCH FAIL" $$log && [ -n "$$words" ] && [ "$$words" -gt 0 ]; then \
	      result="FAIL, wrong words $$words"; \
	    else result="NO RESULT"; fi; \
	    eval "result_$${release/./_}=\"$$result\""; \
	  done; \
	  case "$$result_1_2" in "FAIL, "*) ;; *) failed=$$((failed + 1));; esac; \
	  [ "$$result_1_3" = PASS ] || failed=$$((failed + 1)); \
	  printf "%-16s %-11s %-26s %s\n" $$site $$simulator "$$result_1_2" "$$result_1_3"; \
	done; done; \
	if [ $$failed = 0 ]; then echo "upset PASS: $(words $(UPSET_LOGS)) runs as expected"; \
	else echo "upset FAIL: $$failed runs not as expected (logs in $(UPSET_DIR))"; exit 1; fi

# A bench copy on the RTL or on its mutant copy: the build and run in Verilator, and the run in
# the four-state simulator. Arguments: folder and file prefix, rtl or mutant, top module, bench
# files, plusargs, injector file (empty for the bench's own top), mutant RTL folder, log list.
copy_rtl = $(if $(filter mutant,$(1)),$(2),rtl)
copy_sources = $(if $(filter mutant,$(1)),$(2)/.stamp,$(RTL_FILES))

define copy_run
$(1)build_$(2)/V$(3): $(4) $(call copy_sources,$(2),$(7))
	@echo "build $$@"
	@rm -rf $(1)build_$(2)
	@mkdir -p $(1)build_$(2)
	@verilator --binary --timing -j $(UPSET_THREADS) $(UPSET_VERILATOR_OPT) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-ASSIGNIN --timescale 1ns/1ps --top-module $(3) --Mdir $(1)build_$(2) \
	  $(UPSET_KIT) $$(sort $$(wildcard $(call copy_rtl,$(2),$(7))/*.sv)) $(4) \
	  > $(1)build_$(2).log 2>&1 || { tail -n 20 $(1)build_$(2).log; exit 1; }

$(1)verilator_$(2).log: $(1)build_$(2)/V$(3)
	@echo "run $$@"
	@$$< $(5) > $$@ 2>&1; echo "exit $$$$?" >> $$@

$(1)four_state_$(2).log: $(4) $(call copy_sources,$(2),$(7))
	@echo "run $$@"
	@UPSET_THREADS=$(UPSET_THREADS) UPSET_INJECTOR=$(6) tools/upset_sim.sh $$@ \
	  $(1)four_state_cache_$(2) $(call copy_rtl,$(2),$(7)) $(5) > /dev/null || true

$(8) += $(1)verilator_$(2).log $(1)four_state_$(2).log
endef

# FILL FLAG UPSET
# A flip of fill_done_copy stops the fill, and the event log's port is then never granted. The
# run must pass on the RTL and fail on EVENT_COUNT with a copy of the RTL whose event logger
# releases its request flops in every cycle, granted or not. No other run tells the two apart.
FILL_MUTANT_RTL = $(UPSET_DIR)/fill_mutant/rtl
FILL_INJECTOR = tests/paprika_fill_upset_tb.sv
FILL_BENCH = $(filter-out tests/paprika_upset_tb.sv,$(UPSET_BENCH)) $(FILL_INJECTOR)
FILL_PLUSARGS = +test=fillupset +period_ns=$(UPSET_PERIOD)

$(FILL_MUTANT_RTL)/.stamp: $(RTL_FILES)
	rm -rf $(FILL_MUTANT_RTL)
	mkdir -p $(FILL_MUTANT_RTL)
	cp $(RTL_FILES) $(FILL_MUTANT_RTL)/
	sed -i "s/^      if (ev_gnt) begin$$/      if (1'b1) begin/" $(FILL_MUTANT_RTL)/event_logger.sv
	@if cmp -s rtl/event_logger.sv $(FILL_MUTANT_RTL)/event_logger.sv; then \
	  echo "fill upset: the event logger's release condition was not found"; exit 1; fi
	touch $@

$(foreach version,rtl mutant,$(eval $(call copy_run,$(UPSET_DIR)/fill_,$(version),paprika_fill_upset_tb,$(FILL_BENCH),$(FILL_PLUSARGS),$(FILL_INJECTOR),$(FILL_MUTANT_RTL),FILL_LOGS)))

# A mutant run counts as failed only when it reaches its end with an EVENT_COUNT failure, so
# that a crash or a missing name gives no result.
fill_upset: $(FILL_LOGS)
	@failed=0; \
	printf "%-11s %-10s %s\n" simulator RTL "event logger mutant"; \
	for simulator in four_state verilator; do \
	  log=$(UPSET_DIR)/fill_$${simulator}_rtl.log; \
	  if grep -q "^exit 0$$" $$log && grep -q "^BENCH PASS$$" $$log && ! grep -q "^BENCH FAIL" $$log; then \
	    rtl=PASS; else rtl="NO PASS"; failed=$$((failed + 1)); fi; \
	  log=$(UPSET_DIR)/fill_$${simulator}_mutant.log; \
	  if grep -q "^BENCH FAIL fillupset: EVENT_COUNT" $$log \
	     && grep -q "^BENCH FAIL fillupset: [0-9]* checks failed$$" $$log; then \
	    mutant=FAIL; else mutant="NO RESULT"; failed=$$((failed + 1)); fi; \
	  printf "%-11s %-10s %s\n" $$simulator "$$rtl" "$$mutant"; \
	done; \
	if [ $$failed = 0 ]; then echo "fill_upset PASS: 4 runs as expected"; \
	else echo "fill_upset FAIL: $$failed runs not as expected (logs in $(UPSET_DIR))"; exit 1; fi

# RESET DURING A READ REQUEST
# The spi run must pass on the RTL and fail on its check of rst_n during a read request with a
# copy of the RTL whose read group flag keeps its value through the reset.
MUTANT_DIR ?= build/mutant
MUTANT_RTL = $(MUTANT_DIR)/rtl
MUTANT_BENCH = $(filter-out tests/paprika_upset_tb.sv,$(UPSET_BENCH))
MUTANT_PLUSARGS = +test=spi +period_ns=$(UPSET_PERIOD)

$(MUTANT_RTL)/.stamp: $(RTL_FILES)
	rm -rf $(MUTANT_RTL)
	mkdir -p $(MUTANT_RTL)
	cp $(RTL_FILES) $(MUTANT_RTL)/
	sed -i "/^      read_group_valid <= 1'b0;$$/d" $(MUTANT_RTL)/host_regs.sv
	@if cmp -s $(filter %/host_regs.sv,$(RTL_FILES)) $(MUTANT_RTL)/host_regs.sv; then \
	  echo "reset mutant: the reset of read_group_valid was not found"; exit 1; fi
	touch $@

$(foreach version,rtl mutant,$(eval $(call copy_run,$(MUTANT_DIR)/,$(version),paprika_tb,$(MUTANT_BENCH),$(MUTANT_PLUSARGS),,$(MUTANT_RTL),MUTANT_LOGS)))

# A mutant run counts as failed only when it reaches its end with a wrong ID after the reset,
# so that a crash or a missing name gives no result.
reset_mutant: $(MUTANT_LOGS)
	@failed=0; \
	printf "%-11s %-10s %s\n" simulator RTL "read group mutant"; \
	for simulator in four_state verilator; do \
	  log=$(MUTANT_DIR)/$${simulator}_rtl.log; \
	  if grep -q "^exit 0$$" $$log && grep -q "^BENCH PASS$$" $$log && ! grep -q "^BENCH FAIL" $$log; then \
	    rtl=PASS; else rtl="NO PASS"; failed=$$((failed + 1)); fi; \
	  log=$(MUTANT_DIR)/$${simulator}_mutant.log; \
	  falls=$$(sed -n "s/^BENCH FAIL spi: ID after rst_n at clk_core fall \([0-9]*\) of a read request .*/\1/p" $$log); \
	  if [ -n "$$falls" ] && grep -q "^BENCH FAIL spi: [0-9]* checks failed$$" $$log; then \
	    mutant="FAIL at fall "$$(echo $$falls | tr ' ' ','); \
	  else mutant="NO RESULT"; failed=$$((failed + 1)); fi; \
	  printf "%-11s %-10s %s\n" $$simulator "$$rtl" "$$mutant"; \
	done; \
	if [ $$failed = 0 ]; then echo "reset_mutant PASS: 4 runs as expected"; \
	else echo "reset_mutant FAIL: $$failed runs not as expected (logs in $(MUTANT_DIR))"; exit 1; fi
