# Area table

# The layout of this build by default, or of another with AREA_BUILD=DIR.
# AREA_CELL_AREA gives sign-off's cell_area_um2 of that layout, which the
# final classes must then meet as well.
AREA_BUILD ?= $(BUILD_DIR)
AREA_CELL_AREA ?=
AREA_UNIT_NETLIST := $(BUILD_DIR)/unit_sizes/synth/synth.v
AREA_LIBERTY := $(firstword $(SLOW_LIBS))
AREA_TABLE = python3 flow/area_table.py --lef $(LEF_FILES) --liberty $(AREA_LIBERTY)
AREA_STAGES = --layout-netlist $(AREA_BUILD)/synth/synth.v --floorplan-def $(AREA_BUILD)/floorplan/floorplan.def \
  --placed-def $(AREA_BUILD)/place/placed.def --cts-def $(AREA_BUILD)/cts/cts.def --final-def $(AREA_BUILD)/final/final.def

.PHONY: area-table area-table-selftest

# Cell area by unit, by function of the template fit and by what the layout adds
area-table: unit-sizes flow/area_table.py
	$(AREA_TABLE) --unit-netlist $(AREA_UNIT_NETLIST) --flat-netlist $(SYNTH_NETLIST) $(AREA_STAGES) \
	  $(if $(AREA_CELL_AREA),--cell-area $(AREA_CELL_AREA)) --report $(REPORT_DIR)/area_table.rpt

# Handmade case of the self-test
# The final DEF is given apart, so that a broken one can replace it.
AREA_SELFTEST_DIR := $(BUILD_DIR)/area_table_selftest
AREA_CASES := tests/cases/area_table
AREA_CASE_STAGES = --layout-netlist $(AREA_CASES)/synth.v --floorplan-def $(AREA_CASES)/floorplan.def \
  --placed-def $(AREA_CASES)/placed.def --cts-def $(AREA_CASES)/cts.def

# Run the table on one broken case and require it to fail
# The second argument holds the options of the case, the third a pattern
# that the failure must print.
define area_broken_run
	@echo "area-table-selftest: $(1)"
	@status=0; \
	$(AREA_TABLE) $(2) > $(AREA_SELFTEST_DIR)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "area-table-selftest: FAIL, the table passed $(1)"; exit 1; fi; \
	if ! grep -qE -e '$(3)' $(AREA_SELFTEST_DIR)/$(1).log; then \
	  tail -n 3 $(AREA_SELFTEST_DIR)/$(1).log; \
	  echo "area-table-selftest: FAIL, $(1) stopped without printing $(3)"; exit 1; \
	fi; \
	echo "area-table-selftest: $(1) failed with \"$$(grep -E '^area_table: FAIL' $(AREA_SELFTEST_DIR)/$(1).log)\" (exit $$status)"
endef

# Require the handmade table line by line, then a failure on an instance of
# no class, on a given cell area that the classes miss and on a fit register
# of no group
area-table-selftest: flow/area_table.py
	@rm -rf $(AREA_SELFTEST_DIR)
	@mkdir -p $(AREA_SELFTEST_DIR)
	@echo "area-table-selftest: handmade case"
	@$(AREA_TABLE) --unit-netlist $(AREA_CASES)/synth.v --flat-netlist $(AREA_CASES)/synth.v \
	  $(AREA_CASE_STAGES) --final-def $(AREA_CASES)/final.def --report $(AREA_SELFTEST_DIR)/area_table.rpt \
	  > $(AREA_SELFTEST_DIR)/good.log 2>&1 \
	  || { tail -n 5 $(AREA_SELFTEST_DIR)/good.log; echo "area-table-selftest: FAIL, the handmade case did not pass"; exit 1; }
	@while IFS= read -r pattern || [ -n "$$pattern" ]; do \
	  if ! grep -qE -e "$$pattern" $(AREA_SELFTEST_DIR)/area_table.rpt; then \
	    echo "area-table-selftest: FAIL, the handmade table lacks $$pattern"; exit 1; \
	  fi; \
	done < $(AREA_CASES)/good.expect
	@echo "area-table-selftest: handmade case passed, with all $$(grep -c . $(AREA_CASES)/good.expect) lines of good.expect"
	$(call area_broken_run,unknown_prefix,$(AREA_CASE_STAGES) --final-def $(AREA_CASES)/unknown_prefix.def,no class fits mystery_1)
	$(call area_broken_run,cell_area_gap,$(AREA_CASE_STAGES) --final-def $(AREA_CASES)/final.def --cell-area 900,against the given cell_area_um2 900 um2)
	$(call area_broken_run,unknown_register,--unit-netlist $(AREA_CASES)/unknown_register.v,the fit register .*spare_sum.* is in no group)
	@echo "area-table-selftest: pass, the table failed on all three broken cases"
