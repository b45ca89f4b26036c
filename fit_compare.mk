# Template fit against its frozen version, cycle by cycle

FIT_COMPARE_DIR ?= $(BUILD_DIR)/fit_compare
FIT_COMPARE_COMMIT ?= a1f41bf
FIT_COMPARE_OLD ?=
FIT_COMPARE_NEW ?= rtl/cir_template_fit.sv
FIT_COMPARE_SEED ?= 1
FIT_COMPARE_FITS ?= 20000
FIT_COMPARE_CYCLES ?= 1000000
FIT_COMPARE_TIMEOUT ?= 1800
FIT_COMPARE_BENCH := tests/fit_compare/fit_compare_tb.sv

# The planted difference lets a later phase win a tie in the last round
FIT_COMPARE_TIE_RULE := (second_magnitude[1] > second_magnitude[0])
FIT_COMPARE_PLANTED_RULE := (second_magnitude[1] >= second_magnitude[0])

.PHONY: fit-compare fit-compare-selftest

# Write the old fit under the module name cir_template_fit_frozen
# It comes from FIT_COMPARE_OLD, or else from the frozen commit.
define fit_compare_old
	@if [ -n "$(FIT_COMPARE_OLD)" ]; then \
	  test -s "$(FIT_COMPARE_OLD)" || { echo "$@: FAIL, no old fit at $(FIT_COMPARE_OLD)"; exit 1; }; \
	  cp "$(FIT_COMPARE_OLD)" $(1)/old_source.sv; \
	else \
	  git show $(FIT_COMPARE_COMMIT):rtl/cir_template_fit.sv > $(1)/old_source.sv \
	    || { echo "$@: FAIL, no fit at commit $(FIT_COMPARE_COMMIT)"; exit 1; }; \
	fi
	@sed -E 's/^module cir_template_fit([[:space:]]|\(|$$)/module cir_template_fit_frozen\1/' \
	  $(1)/old_source.sv > $(1)/cir_template_fit_frozen.sv
	@test "$$(grep -c '^module cir_template_fit_frozen' $(1)/cir_template_fit_frozen.sv)" -eq 1 \
	  || { echo "$@: FAIL, the old fit has no single module cir_template_fit to rename"; exit 1; }
endef

# Compile and run the bench on the fits in a folder
# The run passes only on a zero exit and the bench's own PASS line.
define fit_compare_run
	@printf '%s\n' $(1)/cir_template_fit_frozen.sv $(1)/cir_template_fit.sv $(FIT_COMPARE_BENCH) \
	  +seed=$(FIT_COMPARE_SEED) +fits=$(FIT_COMPARE_FITS) +cycles=$(FIT_COMPARE_CYCLES) > $(1)/files.f
	@echo "$@: comparing $(1)/cir_template_fit.sv with the frozen fit, seed $(FIT_COMPARE_SEED)"
	@set -o pipefail; start=$$(date +%s); status=0; \
	timeout $(FIT_COMPARE_TIMEOUT) $(call rtl_sim,$(1)/files.f,fit_compare_tb) 2>&1 | tee $(1)/run.log || status=$$?; \
	echo "$@: simulation exited with $$status after $$(( $$(date +%s) - start )) s"; \
	echo $$status > $(1)/status
endef

fit-compare:
	@$(if $(value rtl_sim),true,{ echo "$@: FAIL, the simulator command rtl_sim is not defined"; exit 1; })
	@rm -rf $(FIT_COMPARE_DIR)
	@mkdir -p $(FIT_COMPARE_DIR)
	$(call fit_compare_old,$(FIT_COMPARE_DIR))
	@test -s $(FIT_COMPARE_NEW) || { echo "$@: FAIL, no new fit at $(FIT_COMPARE_NEW)"; exit 1; }
	@cp $(FIT_COMPARE_NEW) $(FIT_COMPARE_DIR)/cir_template_fit.sv
	$(call fit_compare_run,$(FIT_COMPARE_DIR))
	@if [ "$$(cat $(FIT_COMPARE_DIR)/status)" -ne 0 ] || ! grep -q '^fit_compare: PASS' $(FIT_COMPARE_DIR)/run.log; then \
	  echo "$@: FAIL"; exit 1; \
	fi
	@echo "$@: PASS"

# Require the bench to fail on a fit with a changed tie rule
fit-compare-selftest:
	@$(if $(value rtl_sim),true,{ echo "$@: FAIL, the simulator command rtl_sim is not defined"; exit 1; })
	@rm -rf $(FIT_COMPARE_DIR)/selftest
	@mkdir -p $(FIT_COMPARE_DIR)/selftest
	$(call fit_compare_old,$(FIT_COMPARE_DIR)/selftest)
	@test "$$(grep -cF '$(FIT_COMPARE_TIE_RULE)' $(FIT_COMPARE_NEW))" -eq 1 \
	  || { echo "$@: FAIL, $(FIT_COMPARE_NEW) has no single tie rule to change"; exit 1; }
	@sed 's/$(subst [,\[,$(subst ],\],$(FIT_COMPARE_TIE_RULE)))/$(FIT_COMPARE_PLANTED_RULE)/' \
	  $(FIT_COMPARE_NEW) > $(FIT_COMPARE_DIR)/selftest/cir_template_fit.sv
	@grep -qF '$(FIT_COMPARE_PLANTED_RULE)' $(FIT_COMPARE_DIR)/selftest/cir_template_fit.sv \
	  || { echo "$@: FAIL, the tie rule was not changed"; exit 1; }
	$(call fit_compare_run,$(FIT_COMPARE_DIR)/selftest)
	@if [ "$$(cat $(FIT_COMPARE_DIR)/selftest/status)" -eq 0 ] || ! grep -q '^fit_compare: FAIL' $(FIT_COMPARE_DIR)/selftest/run.log; then \
	  echo "$@: FAIL, the bench passed a fit with a changed tie rule"; exit 1; \
	fi
	@echo "$@: PASS, the bench fails on the changed tie rule, as required"
