# Power by register group

POWER_SIGNOFF_DIR ?= $(SIGNOFF_OUT_DIR)/$(DESIGN)-base
POWER_TABLE ?= $(ACTIVITY_DIR)/groups.csv
POWER_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

.PHONY: power-table

# Share sign-off's workload power among the register groups
# Reads the power report and netlist of a finished sign-off run on the base.
power-table: workload-vcd
	@for input in $(POWER_SIGNOFF_DIR)/power/instances.tsv $(POWER_SIGNOFF_DIR)/activity/run.log $(POWER_SIGNOFF_DIR)/layout/final.v $(POWER_LIBERTY); do \
	  test -s $$input || { echo "$@: FAIL, no $$input"; exit 1; }; \
	done
	python3 flow/power_table.py --instances $(POWER_SIGNOFF_DIR)/power/instances.tsv \
	  --netlist $(POWER_SIGNOFF_DIR)/layout/final.v --liberty $(POWER_LIBERTY) \
	  --def $(POWER_SIGNOFF_DIR)/layout/final.def --vcd $(ACTIVITY_VCD) --activity-log $(POWER_SIGNOFF_DIR)/activity/run.log --csv $(POWER_TABLE) --registers $(ACTIVITY_DIR)/registers.csv
