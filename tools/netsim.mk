# Netlist simulations: scan shift and four-state reset check

NETSIM_NETLIST ?= $(BUILD_DIR)/final/final.v
NETSIM_DIR ?= build/netsim
NETSIM_THREADS ?= 4
NETSIM_BUILD_TIMEOUT ?= 1800
NETSIM_RUN_TIMEOUT ?= 600
NETSIM_SEED ?= 1

# Cell and macro views
# Two-state cell models are written from the flow's Liberty at run time. That
# leaves out the clock gate, whose model is in tests/netlist. The four-state
# run uses the kit's own cell models.
NETSIM_LIBERTY ?= $(firstword $(SLOW_LIBS))
NETSIM_KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
NETSIM_SRAM_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v)

# Chains by clock, as stitched by the flow
SCAN_CHAIN_COUNT := 16
SCAN_CHAIN_CLOCKS := core_clk=0-11 corr_clk=12-14 apb_pclk=15
SCAN_CUT_CHAIN := 5

SCAN_DIR := $(NETSIM_DIR)/scan_shift
SCAN_SELFTEST_DIR := $(NETSIM_DIR)/scan_shift_selftest
XCHECK_DIR := $(NETSIM_DIR)/xcheck
XCHECK_SELFTEST_DIR := $(NETSIM_DIR)/xcheck_selftest

VERILATOR_OPTIONS := --binary --timing -j $(NETSIM_THREADS) --threads 1 -Wno-lint -Wno-style \
  --timescale 1ns/1ps -DFUNCTIONAL --x-assign unique --x-initial unique
POPPY_OPTIONS := --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) --seed $(NETSIM_SEED)

.PHONY: scan-shift scan-shift-selftest xcheck xcheck-selftest

# Stop on a missing tool or netlist, then snapshot the netlist
# The flow may rewrite its netlist during a run, so each run reads its own copy.
define netsim_prepare
	@for tool in $(1); do \
	  command -v $$tool > /dev/null || { echo "$@: FAIL, $$tool is not installed"; exit 1; }; \
	done
	@test -s $(NETSIM_NETLIST) || { echo "$@: FAIL, no netlist at $(NETSIM_NETLIST)"; exit 1; }
	@rm -rf $(2)
	@mkdir -p $(2)
	@cp $(NETSIM_NETLIST) $(2)/netlist.v
	@echo "$@: $(NETSIM_NETLIST) copied to $(2)"
endef

# Run one step under a time limit, logged, and report its time
# A step that fails stops the target after the end of its log.
define netsim_step
	@echo "$@: $(1)"
	@set -o pipefail; start=$$(date +%s); status=0; \
	timeout $(3) $(2) > $(4) 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then \
	  tail -n 30 $(4); \
	  if [ $$status -eq 124 ]; then echo "$@: FAIL, $(1) timed out after $(3) s"; \
	  else echo "$@: FAIL, $(1) exited with $$status"; fi; \
	  exit 1; \
	fi; \
	echo "$@: $(1) done in $$(( $$(date +%s) - start )) s"
endef

# Write the two-state cell models from the Liberty
define scan_cell_models
	@test -s $(NETSIM_LIBERTY) || { echo "$@: FAIL, no Liberty at $(NETSIM_LIBERTY)"; exit 1; }
	$(call netsim_step,cell models from $(notdir $(NETSIM_LIBERTY)),yosys -q -p 'read_liberty -ignore_miss_func $(NETSIM_LIBERTY); write_verilog -noattr $(1)/cells.v',60,$(1)/cells.log)
endef

# Build the scan shift bench on the netlist in a folder
define scan_build
	$(call netsim_step,building the bench with Verilator,verilator $(VERILATOR_OPTIONS) --top-module cir_scan_shift_tb \
	  --Mdir $(1)/obj -o scan_shift $(1)/cells.v tests/netlist/clock_gate_model.sv $(NETSIM_SRAM_MODELS) \
	  $(1)/netlist.v tests/netlist/cir_scan_shift_tb.sv,$(NETSIM_BUILD_TIMEOUT),$(1)/build.log)
endef

# Trace the chains of a netlist
scan_trace = python3 -B tests/netlist/scan_chains.py $(1)/netlist.v --liberty $(NETSIM_LIBERTY) \
  --chains $(SCAN_CHAIN_COUNT) $(foreach clock,$(SCAN_CHAIN_CLOCKS),--clock $(clock)) \
  --plusargs $(1)/chains.plusargs --listing $(1)/chains.txt

# Shift through every chain of the final netlist
scan-shift:
	$(call netsim_prepare,python3 yosys verilator timeout,$(SCAN_DIR))
	@start=$$(date +%s); set -o pipefail; \
	timeout $(NETSIM_RUN_TIMEOUT) $(call scan_trace,$(SCAN_DIR)) | tee $(SCAN_DIR)/chains.log \
	  || { echo "$@: FAIL, the chains could not be traced"; exit 1; }; \
	echo "$@: chains traced in $$(( $$(date +%s) - start )) s"
	$(call scan_cell_models,$(SCAN_DIR))
	$(call scan_build,$(SCAN_DIR))
	@echo "$@: shifting"
	@start=$$(date +%s); status=0; set -o pipefail; \
	timeout $(NETSIM_RUN_TIMEOUT) $(SCAN_DIR)/obj/scan_shift +verilator+rand+reset+2 +verilator+seed+$(NETSIM_SEED) \
	  +seed=$(NETSIM_SEED) $$(cat $(SCAN_DIR)/chains.plusargs) 2>&1 | tee $(SCAN_DIR)/run.log || status=$$?; \
	echo "$@: simulation exited with $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 124 ]; then echo "$@: FAIL, the simulation timed out"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q '^scan_shift: PASS' $(SCAN_DIR)/run.log; then \
	  echo "$@: FAIL"; exit 1; \
	fi
	@echo "$@: PASS, every chain shifts its pattern through"

# Require the scan shift check to fail on a netlist with one chain cut
# The middle flop of one chain has its scan input tied low. The copy is
# simulated with the lengths traced from the intact netlist.
scan-shift-selftest: scan-shift
	$(call netsim_prepare,python3 yosys verilator timeout,$(SCAN_SELFTEST_DIR))
	@flop=$$(awk -v chain=$(SCAN_CUT_CHAIN) '$$1 == chain {names[count++] = $$3} END {if (count) print names[int(count / 2)]}' \
	  $(SCAN_DIR)/chains.txt); \
	test -n "$$flop" || { echo "$@: FAIL, chain $(SCAN_CUT_CHAIN) has no flops listed"; exit 1; }; \
	python3 -B tests/netlist/netlist_fault.py $(SCAN_DIR)/netlist.v $(SCAN_SELFTEST_DIR)/netlist.v --tie "$$flop" SCD "1'b0"
	@status=0; timeout $(NETSIM_RUN_TIMEOUT) $(call scan_trace,$(SCAN_SELFTEST_DIR)) > $(SCAN_SELFTEST_DIR)/chains.log 2>&1 || status=$$?; \
	grep -E 'FAIL' $(SCAN_SELFTEST_DIR)/chains.log || true; \
	if [ $$status -eq 0 ]; then echo "$@: FAIL, the chain trace passed a cut chain"; exit 1; fi; \
	if ! grep -Eq '^scan_chains: +$(SCAN_CUT_CHAIN) .*FAIL' $(SCAN_SELFTEST_DIR)/chains.log; then \
	  echo "$@: FAIL, the chain trace did not name chain $(SCAN_CUT_CHAIN)"; exit 1; \
	fi; \
	echo "$@: the chain trace fails on the cut chain, as required"
	$(call scan_cell_models,$(SCAN_SELFTEST_DIR))
	$(call scan_build,$(SCAN_SELFTEST_DIR))
	@status=0; \
	timeout $(NETSIM_RUN_TIMEOUT) $(SCAN_SELFTEST_DIR)/obj/scan_shift +verilator+rand+reset+2 +verilator+seed+$(NETSIM_SEED) \
	  +seed=$(NETSIM_SEED) $$(cat $(SCAN_DIR)/chains.plusargs) > $(SCAN_SELFTEST_DIR)/run.log 2>&1 || status=$$?; \
	grep -E '^scan_shift: (chain .*FAIL|FAIL|PASS)' $(SCAN_SELFTEST_DIR)/run.log || true; \
	failed=$$(grep -c '^scan_shift: chain .*FAIL' $(SCAN_SELFTEST_DIR)/run.log || true); \
	if [ $$status -eq 0 ]; then echo "$@: FAIL, the simulation passed a cut chain"; exit 1; fi; \
	if [ $$status -eq 124 ]; then echo "$@: FAIL, the simulation timed out"; exit 1; fi; \
	if [ "$$failed" != 1 ] || ! grep -Eq '^scan_shift: chain +$(SCAN_CUT_CHAIN) .*FAIL' $(SCAN_SELFTEST_DIR)/run.log; then \
	  echo "$@: FAIL, expected chain $(SCAN_CUT_CHAIN) alone to fail, $$failed chains failed"; exit 1; \
	fi
	@echo "$@: pass, the check failed on chain $(SCAN_CUT_CHAIN) alone"

# Write the four-state file list for a folder
define xcheck_files
	@{ echo "-nospecify"; \
	  echo "+define+FUNCTIONAL"; \
	  echo "$(NETSIM_KIT_CELLS)/sg13g2_udp.v"; \
	  echo "$(NETSIM_KIT_CELLS)/sg13g2_stdcell.v"; \
	  for model in $(NETSIM_SRAM_MODELS); do echo "$$model"; done; \
	  echo "$(abspath $(1))/netlist.v"; \
	  echo "$(abspath tests/netlist/cir_xcheck_tb.sv)"; \
	} > $(1)/files.f
	@for file in $$(grep -v '^[-+]' $(1)/files.f); do \
	  test -s $$file || { echo "$@: FAIL, missing $$file"; exit 1; }; \
	done
endef

# Reset the netlist from an unknown state and look for unknown outputs
xcheck:
	$(call netsim_prepare,poppy timeout,$(XCHECK_DIR))
	$(call xcheck_files,$(XCHECK_DIR))
	@echo "$@: four-state simulation from X, functional mode"
	@start=$$(date +%s); status=0; set -o pipefail; \
	timeout $(NETSIM_RUN_TIMEOUT) poppy sim -f $(XCHECK_DIR)/files.f --top cir_xcheck_tb $(POPPY_OPTIONS) 2>&1 \
	  | tee $(XCHECK_DIR)/run.log || status=$$?; \
	echo "$@: simulation exited with $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 124 ]; then echo "$@: FAIL, the simulation timed out"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q '^xcheck: PASS' $(XCHECK_DIR)/run.log; then \
	  echo "$@: FAIL"; exit 1; \
	fi
	@echo "$@: PASS, no control output is unknown during or after reset"

# Require the reset check to fail when the APB domain is never reset
# Both flops of the APB reset synchronizer get their reset pins tied high, so
# the bridge keeps its unknown start state.
xcheck-selftest: xcheck
	$(call netsim_prepare,python3 poppy timeout,$(XCHECK_SELFTEST_DIR))
	@python3 -B tests/netlist/netlist_fault.py $(XCHECK_DIR)/netlist.v $(XCHECK_SELFTEST_DIR)/netlist.v \
	  --tie-matching 'u_apb_reset_sync.*' RESET_B "1'b1"
	$(call xcheck_files,$(XCHECK_SELFTEST_DIR))
	@status=0; \
	timeout $(NETSIM_RUN_TIMEOUT) poppy sim -f $(XCHECK_SELFTEST_DIR)/files.f --top cir_xcheck_tb $(POPPY_OPTIONS) \
	  > $(XCHECK_SELFTEST_DIR)/run.log 2>&1 || status=$$?; \
	grep '^xcheck: ' $(XCHECK_SELFTEST_DIR)/run.log || true; \
	if [ $$status -eq 0 ]; then echo "$@: FAIL, the check passed a netlist without an APB reset"; exit 1; fi; \
	if [ $$status -eq 124 ]; then echo "$@: FAIL, the simulation timed out"; exit 1; fi; \
	if ! grep -q '^xcheck: apb_pready X in' $(XCHECK_SELFTEST_DIR)/run.log; then \
	  echo "$@: FAIL, the check failed without naming apb_pready"; exit 1; \
	fi; \
	echo "$@: pass, the check failed on the unknown APB outputs (exit $$status)"
