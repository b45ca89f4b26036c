# Constant macro pin check

# The final layout by default, or another with STAGE_DB=
TIES_DB = $(or $(STAGE_DB),$(FINAL_DB))
TIES_SELFTEST_DIR := $(BUILD_DIR)/ties_selftest

.PHONY: check-ties check-ties-selftest

# Hold each tie net of macro pins to its reach
check-ties: $(TIES_DB) flow/check_ties.tcl
	$(call run_step,env STAGE_DB=$(TIES_DB) $(PNR) flow/check_ties.tcl,check_ties)

# Require the check to fail on the placed design
# Placement shares one tie cell among up to 32 macro pins and the placer
# pulls it away; the routing stage gives each short run of pins its own.
# The placed design therefore holds tie nets beyond the reach.
check-ties-selftest: $(PLACED_DB) flow/check_ties.tcl
	@rm -rf $(TIES_SELFTEST_DIR)
	@mkdir -p $(TIES_SELFTEST_DIR)
	@status=0; \
	env STAGE_DB=$(PLACED_DB) timeout $(STAGE_TIMEOUT) $(PNR) flow/check_ties.tcl > $(TIES_SELFTEST_DIR)/check_ties.log 2>&1 || status=$$?; \
	grep -E '^check_ties: ' $(TIES_SELFTEST_DIR)/check_ties.log || true; \
	if [ $$status -eq 0 ]; then \
	  echo "check-ties-selftest: FAIL, the check passed the placed design's shared tie nets"; exit 1; \
	fi; \
	if ! grep -qE '^  macro_(low|high)_[0-9]+: .* over ' $(TIES_SELFTEST_DIR)/check_ties.log; then \
	  echo "check-ties-selftest: FAIL, the check failed without naming a long tie net"; exit 1; \
	fi; \
	echo "check-ties-selftest: pass, the check failed on the placed design's shared tie nets (exit $$status)"
