# CONTINUOUS INTEGRATION
CI_DIR = build/ci
CI_LOGS = $(CI_DIR)/logs
CI_STEPS = model function place check_place check_floorplan early equiv
CI_AFTER_PLACE = check_place check_floorplan early equiv
SIGNOFF_CONFIG = signoff/paprika_trk.toml
CI_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
FUNCTION_CHECKS = lock,design,bench,coverage,mutants

.PHONY: ci check_place check_place_bad $(addprefix ci-,$(CI_STEPS))

# Every step runs and is counted, and the last line is the count that the CI runner reads. A
# failed step whose name starts a row of signoff/pending is a known miss and counts as open. The
# steps on the layout are counted as failed without running when placement fails, because older
# results in the build folder would otherwise be checked in its place.
ci:
	@mkdir -p $(CI_LOGS); passed=0; open=0; failed=0; placed=1; \
	for step in $(CI_STEPS); do \
	  log=$(CI_LOGS)/$$step.log; start=$$(date +%s); \
	  if [ $$placed = 0 ] && [[ " $(CI_AFTER_PLACE) " == *" $$step "* ]]; then \
	    echo "placement failed, so this step did not run" > $$log; status=1; \
	  else \
	    $(CI_MAKE) ci-$$step > $$log 2>&1; status=$$?; \
	  fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status = 0 ]; then passed=$$((passed + 1)); result=passed; \
	  elif grep -q "^$$step " signoff/pending 2> /dev/null; then open=$$((open + 1)); result="OPEN, on signoff/pending"; \
	  else failed=$$((failed + 1)); result=FAILED; fi; \
	  if [ $$step = place ] && [ $$status != 0 ]; then placed=0; fi; \
	  echo "== $$step: $$result in $${seconds} s ($$log)"; \
	  tail -n $$([ $$status = 0 ] && echo 3 || echo 20) $$log | sed 's/^/   /'; \
	done; \
	echo "$$passed passed, $$open open, $$failed failed"; \
	[ $$failed = 0 ]

# A signoff verdict of FAIL or ERROR fails its step, and so does a run that ends without a verdict.
define signoff_run
signoff run $(SIGNOFF_CONFIG) $(1) > $(2) 2>&1; status=$$?; cat $(2); \
  [ $$status = 0 ] && tail -n 1 $(2) | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)'
endef

# STEPS
ci-model:
	/usr/bin/python3 model/test_model.py

ci-function:
	@mkdir -p $(CI_DIR)
	@$(call signoff_run,--only $(FUNCTION_CHECKS) --out $(CI_DIR)/function,$(CI_DIR)/function.txt)

ci-place:
	$(CI_MAKE) place

ci-check_place: check_place

ci-check_floorplan: check_floorplan

ci-early:
	@mkdir -p $(CI_DIR)
	@$(call signoff_run,--early $(RESULTS)/3_place.def --out $(CI_DIR)/early,$(CI_DIR)/early.txt)

ci-equiv: equiv

# PLACEMENT CHECK
PLATFORM_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CHECK_PLACE_DB ?= $(RESULTS)/3_place.odb
CHECK_PLACE_SDC ?= constraints/flow.sdc
CHECK_PLACE_LIBS = $(PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_LIBS)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

check_place:
	@test -f $(CHECK_PLACE_DB) || { echo "check_place: $(CHECK_PLACE_DB) missing"; exit 1; }
	@mkdir -p $(REPORTS)
	PLACED_DB=$(CHECK_PLACE_DB) SDC_FILE=$(CHECK_PLACE_SDC) LIB_FILES="$(CHECK_PLACE_LIBS)" \
	  $(LAYOUT_RUN) flow/check_place.tcl 2>&1 | tee $(REPORTS)/check_place.txt; exit $${PIPESTATUS[0]}

# The check must fail on a copy of the placed database with known faults.
check_place_bad:
	MAKE="$(CI_MAKE)" LAYOUT_RUN="$(LAYOUT_RUN)" CHECK_PLACE_DB=$(CHECK_PLACE_DB) tests/cases/check_place_bad.sh
