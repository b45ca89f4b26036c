# Spare cell plan check

# The final layout by default, or the placed one with STAGE=placed
SPARES_STAGE = $(or $(STAGE),final)
SPARES_DB = $(or $(STAGE_DB),$(if $(filter placed,$(SPARES_STAGE)),$(PLACED_DB),$(FINAL_DB)))
SPARES_SCRIPTS := flow/check_spares.tcl flow/spare_sites.tcl
SPARES_SELFTEST_DIR := $(BUILD_DIR)/spares_selftest

.PHONY: check-spares check-spares-selftest

# Hold a layout to the spare cell plan
check-spares: $(SPARES_DB) $(SPARES_SCRIPTS)
	$(call run_step,env STAGE=$(SPARES_STAGE) STAGE_DB=$(SPARES_DB) $(PNR) flow/check_spares.tcl,check_spares_$(SPARES_STAGE))

# Run the spare check on one broken layout and require it to fail
# Each layout comes with the lines that the check must print for it, one
# pattern a line, and every one of them must match. The reports go to the
# self-test's own folder.
define spares_broken_run
	@test -s $(SPARES_SELFTEST_DIR)/$(1).expect || { echo "check-spares-selftest: FAIL, no $(1).expect"; exit 1; }
	@status=0; \
	env BUILD_DIR=$(SPARES_SELFTEST_DIR) STAGE=$(1) STAGE_DB=$(SPARES_SELFTEST_DIR)/$(1).odb \
	  timeout $(STAGE_TIMEOUT) $(PNR) flow/check_spares.tcl > $(SPARES_SELFTEST_DIR)/$(1).log 2>&1 || status=$$?; \
	grep -E '^(spares: .*(: pass|FAIL)|  )' $(SPARES_SELFTEST_DIR)/$(1).log || true; \
	if [ $$status -eq 0 ]; then \
	  echo "check-spares-selftest: FAIL, the check passed $(1).odb"; exit 1; \
	fi; \
	if ! tail -n 1 $(SPARES_SELFTEST_DIR)/$(1).log | grep -q '^spares: FAIL, '; then \
	  echo "check-spares-selftest: FAIL, the check on $(1).odb stopped without its verdict"; exit 1; \
	fi; \
	while IFS= read -r pattern || [ -n "$$pattern" ]; do \
	  if ! grep -qE -e "$$pattern" $(SPARES_SELFTEST_DIR)/$(1).log; then \
	    echo "check-spares-selftest: FAIL, the check on $(1).odb did not print $$pattern"; exit 1; \
	  fi; \
	done < $(SPARES_SELFTEST_DIR)/$(1).expect; \
	echo "check-spares-selftest: $(1).odb failed with "$$(grep -Ef $(SPARES_SELFTEST_DIR)/$(1).expect $(SPARES_SELFTEST_DIR)/$(1).log | head -n 1 | sed "s/^ *//")" (exit $$status)"
endef

# Require the spare check to fail on a removed cluster, on a flop moved to
# another clock, on the north corr_clk spare flops moved to core_clk and on
# one flop moved out of reach of its clock's spare flops
check-spares-selftest: $(SPARES_DB) $(SPARES_SCRIPTS) flow/spares_selftest.tcl
	@rm -rf $(SPARES_SELFTEST_DIR)
	@mkdir -p $(SPARES_SELFTEST_DIR)
	@env STAGE_DB=$(SPARES_DB) timeout $(STAGE_TIMEOUT) $(PNR) flow/spares_selftest.tcl > $(SPARES_SELFTEST_DIR)/selftest.log 2>&1 \
	  || { tail -n 20 $(SPARES_SELFTEST_DIR)/selftest.log; echo "check-spares-selftest: FAIL, the broken layouts were not written"; exit 1; }
	@grep '^spares_selftest: ' $(SPARES_SELFTEST_DIR)/selftest.log
	$(call spares_broken_run,missing_cluster)
	@if grep -q 'from its nearest cluster' $(SPARES_SELFTEST_DIR)/missing_cluster.log; then \
	  echo "check-spares-selftest: the reach check failed on missing_cluster.odb too"; \
	else \
	  echo "check-spares-selftest: the reach check passed on missing_cluster.odb"; \
	fi
	$(call spares_broken_run,wrong_clock)
	$(call spares_broken_run,north_clock)
	$(call spares_broken_run,beyond_reach)
	@echo "check-spares-selftest: pass, the check failed on all four broken layouts"
