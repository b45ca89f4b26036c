# Workload activity of the RTL, for the power table

ACTIVITY_DIR ?= $(BUILD_DIR)/power
ACTIVITY_VCD := $(ACTIVITY_DIR)/workload.vcd
ACTIVITY_THREADS ?= 4
ACTIVITY_TIMEOUT ?= 600
ACTIVITY_KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: workload-vcd

# Run the bench's workload case on the RTL and dump every signal
# The cell and macro models are library files, so only the design and the
# bench are elaborated as tops. The clock period is the bench's default.
workload-vcd:
	@command -v $(SIM_TOOL) > /dev/null || { echo "$@: FAIL, $(SIM_TOOL) is not installed"; exit 1; }
	@rm -rf $(ACTIVITY_DIR)
	@mkdir -p $(ACTIVITY_DIR)
	@python3 -c 'import json, sys; design = json.load(open("design.json")); print("\n".join(design["files"] + design["bench"]["files"]))' \
	  > $(ACTIVITY_DIR)/sources.f
	@for model in $(ACTIVITY_KIT_CELLS)/sg13g2_stdcell.v $(ACTIVITY_KIT_CELLS)/sg13g2_udp.v $(NETSIM_SRAM_MODELS); do \
	  test -s $$model || { echo "$@: FAIL, no model $$model"; exit 1; }; \
	  echo "-v $$model"; \
	done > $(ACTIVITY_DIR)/models.f
	@echo "$@: workload case on the RTL, VCD in $(ACTIVITY_VCD)"
	@set -o pipefail; status=0; \
	timeout $(ACTIVITY_TIMEOUT) $(SIM_TOOL) sim -f $(ACTIVITY_DIR)/models.f -f $(ACTIVITY_DIR)/sources.f --top cir_top_tb \
	  --seed 1 --threads $(ACTIVITY_THREADS) --build-threads $(ACTIVITY_THREADS) -nospecify \
	  -vcd $(ACTIVITY_VCD) +vcd_arrays +test=workload > $(ACTIVITY_DIR)/workload.log 2>&1 || status=$$?; \
	tail -n 6 $(ACTIVITY_DIR)/workload.log; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(ACTIVITY_DIR)/workload.log || ! test -s $(ACTIVITY_VCD); then \
	  echo "$@: FAIL, the workload run exited with $$status or left no VCD"; exit 1; \
	fi
	@echo "$@: pass, $$(du -h $(ACTIVITY_VCD) | cut -f1) of VCD"
