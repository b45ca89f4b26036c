# Equivalence of each ECO netlist and its patched RTL

ECO_EQUIV_BUDGET_S ?= 1800

.PHONY: $(addsuffix -equiv,$(ECO_REVISIONS))

# Prove one revision's routed netlist against its patched RTL
# The reference is written from the patched copy without scan_out, which the
# RTL ties low and the netlist drives from its chains. The netlist's copy
# loses that output too, and functional mode holds the test controls low.
# The base synthesis is run again with its stages, which guide the proof
# through the arithmetic that the ECO left as it was.
# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real build folder with its inputs one folder down.
define eco_equiv
$(1)-equiv: $(BUILD_DIR)/$(1)/final/final.odb $(BUILD_DIR)/$(1)/design.json $(SYNTH_NETLIST) $(EQUIV_SCRIPT)
	@root=$$$$(realpath -m $(BUILD_DIR)/$(1)/equiv); \
	rm -rf $$$$root; mkdir -p $$$$root/in; \
	echo "$(1)-equiv: reference from the patched RTL in $$$$root"; \
	files=$$$$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BUILD_DIR)/$(1)/design.json); \
	timeout $(STAGE_TIMEOUT) $(SYNTH_TOOL) ref --top $(DESIGN) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --all-boxes \
	  --remove-port scan_out -o $$$$root/in/ref.v --findings $$$$root/in/ref.v.findings $$$$files \
	  > $$$$root/ref.log 2>&1 || { tail -20 $$$$root/ref.log; echo "$(1)-equiv: FAIL, no reference"; exit 1; }; \
	echo "$(1)-equiv: stages of the base synthesis, whose gates the ECO netlist keeps"; \
	env BUILD_DIR=$$$$root SYNTH_NETLIST=$$$$root/in/base_synth.v EQUIV_STAGES=$$$$root/in/stages \
	  EQUIV_REFERENCE=$$$$root/in/base_ref.v timeout $(STAGE_TIMEOUT) $(SYNTH_TOOL) $(EQUIV_SCRIPT) > $$$$root/stages.log 2>&1 \
	  || { tail -20 $$$$root/stages.log; echo "$(1)-equiv: FAIL, synthesis with stages did not finish"; exit 1; }; \
	if cmp -s $$$$root/in/base_synth.v $(SYNTH_NETLIST); then \
	  echo "$(1)-equiv: the stages come from a run that gave the base netlist"; \
	else \
	  echo "$(1)-equiv: note: the rerun's netlist differs from $(SYNTH_NETLIST), so the stages may guide less"; \
	fi; \
	rm -f $$$$root/in/base_ref.v*; \
	python3 flow/strip_output.py $(BUILD_DIR)/$(1)/final/final.v scan_out $$$$root/in/net.v; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: $$(call yaml_list,$(SLOW_LIBS))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $$(call yaml_list,$(EQUIV_CLOCKS))"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(ECO_EQUIV_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	} > $$$$root/job.yaml; \
	echo "$(1)-equiv: proving the ECO netlist against the patched RTL, $(THREADS) threads, at most $(ECO_EQUIV_BUDGET_S) s"; \
	start=$$$$(date +%s); status=0; \
	( cd $$$$root && timeout $$$$(( $(ECO_EQUIV_BUDGET_S) + 300 )) $(EQUIV_TOOL) --config job.yaml ) 2>&1 \
	  | tee $$$$root/eqcheck.log || status=$$$$?; \
	echo "$(1)-equiv: exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	if [ $$$$status -ne 0 ]; then echo "$(1)-equiv: FAIL, only exit 0 is a proof"; exit 1; fi; \
	echo "$(1)-equiv: pass"
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_equiv,$(revision))))
