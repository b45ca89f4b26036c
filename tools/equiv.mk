# Equivalence of the synthesized netlist and the RTL

EQUIV_DIR := $(BUILD_DIR)/equiv
EQUIV_ROOT = $(shell realpath -m $(EQUIV_DIR))
EQUIV_SCRIPT := tools/equiv.tcl
EQUIV_CLOCKS := core_clk corr_clk apb_pclk
EQUIV_BUDGET_S ?= 900

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))]

.PHONY: equiv

# Prove the flow's synthesized netlist against the RTL
# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real build folder with its inputs one folder
# down. The synthesized netlist has no scan (the flops are swapped at the
# floorplan), so scan_en is left free. Several clocks need control_rule off.
equiv: $(SYNTH_NETLIST) $(EQUIV_SCRIPT) $(SYNTH_SCRIPT)
	rm -rf $(EQUIV_ROOT)
	mkdir -p $(EQUIV_ROOT)/in
	@echo "equiv: synthesis with stages in $(EQUIV_ROOT)"
	@env BUILD_DIR=$(EQUIV_ROOT) SYNTH_NETLIST=$(EQUIV_ROOT)/in/resynth.v \
	  EQUIV_STAGES=$(EQUIV_ROOT)/in/stages EQUIV_REFERENCE=$(EQUIV_ROOT)/in/ref.v \
	  timeout $(STAGE_TIMEOUT) $(SYNTH_TOOL) $(EQUIV_SCRIPT) > $(EQUIV_ROOT)/synth.log 2>&1 \
	  || { tail -20 $(EQUIV_ROOT)/synth.log; echo "equiv: FAIL, synthesis with stages did not finish"; exit 1; }
	cp $(SYNTH_NETLIST) $(EQUIV_ROOT)/in/net.v
	@if cmp -s $(EQUIV_ROOT)/in/net.v $(EQUIV_ROOT)/in/resynth.v; then \
	  echo "equiv: the stages come from a run that gave the same netlist"; \
	else \
	  echo "equiv: note: the rerun's netlist differs from $(SYNTH_NETLIST), so the stages may guide less"; \
	fi
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: $(call yaml_list,$(SLOW_LIBS))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call yaml_list,$(EQUIV_CLOCKS))"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	} > $(EQUIV_ROOT)/job.yaml
	@echo "equiv: proving $(SYNTH_NETLIST) against the RTL, $(THREADS) threads, at most $(EQUIV_BUDGET_S) s"
	@start=$$(date +%s); status=0; \
	( cd $(EQUIV_ROOT) && timeout $$(( $(EQUIV_BUDGET_S) + 300 )) $(EQUIV_TOOL) --config job.yaml ) 2>&1 \
	  | tee $(EQUIV_ROOT)/eqcheck.log || status=$$?; \
	echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then echo "equiv: FAIL, only exit 0 is a proof"; exit 1; fi
	@echo "equiv: pass"
