# Continuous integration targets

CI_THREADS := 8
CI_MAKE = $(MAKE) --no-print-directory THREADS=$(CI_THREADS)
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_SIGNOFF_DIR ?= build/signoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
FLOORPLAN_DEF := $(BUILD_DIR)/floorplan/floorplan.def
PLACED_DEF := $(BUILD_DIR)/place/placed.def
SELFTEST_DIR := $(BUILD_DIR)/check_targets_selftest

include tools/equiv.mk

.PHONY: ci ci-model ci-function ci-early check-targets check-targets-selftest

# Run one step of the sequence, timed, and stop at its failure
define ci_step
	@echo "ci: $(1)"
	@start=$$(date +%s); \
	$(2) || { echo "ci: $(1): FAIL after $$(( $$(date +%s) - start )) s"; exit 1; }; \
	echo "ci: $(1): done in $$(( $$(date +%s) - start )) s"
endef

# Run sign-off on part of the checks
# A partial run at best ends SIGNOFF PARTIAL with exit 0, so any other last
# line fails the step.
define partial_signoff
	@mkdir -p $(CI_SIGNOFF_DIR)
	@status=0; \
	timeout $(STAGE_TIMEOUT) signoff run $(SIGNOFF_CONFIG) $(1) --out $(CI_SIGNOFF_DIR)/$(2) -j $(THREADS) 2>&1 \
	  | tee $(CI_SIGNOFF_DIR)/$(2).log || status=$$?; \
	verdict=$$(tail -n 1 $(CI_SIGNOFF_DIR)/$(2).log); \
	if [ $$status -ne 0 ] || [[ "$$verdict" != "SIGNOFF PARTIAL "* ]]; then \
	  echo "$(2): FAIL, exit $$status, last line: $$verdict"; exit 1; \
	fi
endef

ci:
	@mkdir -p $(BUILD_DIR)
	@date +%s > $(BUILD_DIR)/ci.start
	$(call ci_step,model self-tests,$(CI_MAKE) ci-model)
	$(call ci_step,drop counter across a core reset,$(CI_MAKE) check-drop-reset)
	$(call ci_step,function sign-off,$(CI_MAKE) ci-function)
	$(call ci_step,flow through global placement,$(CI_MAKE) ci-flow)
	$(call ci_step,equivalence of the synthesized netlist,$(CI_MAKE) equiv)
	$(call ci_step,early sign-off of the placed design,$(CI_MAKE) ci-early)
	$(call ci_step,floorplan and scan targets,$(CI_MAKE) check-targets)
	$(call ci_step,target check on a broken layout,$(CI_MAKE) check-targets-selftest)
	$(call ci_step,spare plan on the placed design,$(CI_MAKE) check-spares STAGE=placed)
	$(call ci_step,spare check on broken layouts,$(CI_MAKE) check-spares-selftest STAGE=placed)
	$(call ci_step,tie check on the placed design's shared tie cells,$(CI_MAKE) check-ties-selftest)
	@echo "ci: all steps passed in $$(( $$(date +%s) - $$(cat $(BUILD_DIR)/ci.start) )) s"

ci-model:
	python3 -m pytest -q tests/test_model.py

ci-function:
	@echo "ci-function: sign-off groups $(CI_FUNCTION_CHECKS)"
	$(call partial_signoff,--only $(CI_FUNCTION_CHECKS),ci-function)

ci-early: $(PLACED_DB)
	@test -s $(PLACED_DEF) || { echo "ci-early: FAIL, no $(PLACED_DEF)"; exit 1; }
	$(call partial_signoff,--early $(PLACED_DEF),ci-early)

# Hold the placed design and the flow settings to the floorplan and scan targets
check-targets: $(PLACED_DB) flow/check_targets.tcl
	$(call run_step,env STAGE_DB=$(PLACED_DB) FLOORPLAN_DEF=$(FLOORPLAN_DEF) $(PNR) flow/check_targets.tcl,check_targets)

# Require the target check to fail on a copy of the layout with one macro flipped
check-targets-selftest: $(PLACED_DB) flow/check_targets.tcl
	@rm -rf $(SELFTEST_DIR)
	@mkdir -p $(SELFTEST_DIR)
	@sed '/u_acc_bank0\.u_macro RM_/{s/) N ;$$/) FS ;/;t;s/) FS ;$$/) N ;/}' $(PLACED_DEF) > $(SELFTEST_DIR)/flipped.def
	@if cmp -s $(PLACED_DEF) $(SELFTEST_DIR)/flipped.def; then \
	  echo "check-targets-selftest: FAIL, the copy has no flipped macro"; exit 1; \
	fi
	@echo "check-targets-selftest: accumulator bank 0 flipped in $(SELFTEST_DIR)/flipped.def"
	@status=0; \
	env STAGE_DEF=$(SELFTEST_DIR)/flipped.def FLOORPLAN_DEF=$(FLOORPLAN_DEF) \
	  timeout $(STAGE_TIMEOUT) $(PNR) flow/check_targets.tcl > $(SELFTEST_DIR)/check_targets.log 2>&1 || status=$$?; \
	grep -E '^(check_targets: .*(pass|FAIL)|  )' $(SELFTEST_DIR)/check_targets.log || true; \
	if [ $$status -eq 0 ]; then \
	  echo "check-targets-selftest: FAIL, the check passed a flipped macro"; exit 1; \
	fi; \
	if ! grep -q '^  accumulator bank 0 is ' $(SELFTEST_DIR)/check_targets.log; then \
	  echo "check-targets-selftest: FAIL, the check failed without naming the flipped macro"; exit 1; \
	fi; \
	echo "check-targets-selftest: pass, the check failed on the flipped macro (exit $$status)"
