# Equivalence of each ECO netlist and its patched RTL

ECO_EQUIV_BUDGET_S ?= 1800

.PHONY: $(addsuffix -equiv,$(ECO_REVISIONS))

# Prove one revision's routed netlist against its patched RTL, in two steps
# A direct proof of the routed netlist against the RTL ran out of its budget
# on the fit's arithmetic, which timing repair restructured. So the patched
# RTL's own synthesis is proved against the RTL first, with that run's
# stages, and the routed netlist is then proved against that synthesized
# netlist, gate against gate. The second reference is written without
# scan_out, which synthesis ties low and the layout drives from its chains;
# the routed netlist's copy loses that output too, and functional mode holds
# the test controls low. The checker refuses paths through symbolic links
# and inputs in its own folder, so it runs in the real build folder with its
# inputs one folder down.
define eco_equiv
$(1)-equiv: $(BUILD_DIR)/$(1)/final/final.odb $(BUILD_DIR)/$(1)/design.json $(EQUIV_SCRIPT)
	@$$(MAKE) --no-print-directory $(1)-synth
	@echo "$(1)-equiv: step 1, the patched RTL's synthesis against the patched RTL"
	@files=$$$$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BUILD_DIR)/$(1)/design.json); \
	$$(MAKE) --no-print-directory equiv BUILD_DIR=$(BUILD_DIR)/$(1) DESIGN_JSON=$(BUILD_DIR)/$(1)/design.json RTL_FILES="$$$$files"
	@echo "$(1)-equiv: step 2, the routed ECO netlist against the patched RTL's synthesis"
	@root=$$$$(realpath -m $(BUILD_DIR)/$(1)/equiv_layout); \
	rm -rf $$$$root; mkdir -p $$$$root/in; \
	timeout $(STAGE_TIMEOUT) $(SYNTH_TOOL) ref --top $(DESIGN) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --all-boxes \
	  --remove-port scan_out -o $$$$root/in/ref.v --findings $$$$root/in/ref.v.findings $(BUILD_DIR)/$(1)/synth/synth.v \
	  > $$$$root/ref.log 2>&1 || { tail -20 $$$$root/ref.log; echo "$(1)-equiv: FAIL, no reference"; exit 1; }; \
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
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(ECO_EQUIV_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	} > $$$$root/job.yaml; \
	echo "$(1)-equiv: proving the ECO netlist, $(THREADS) threads, at most $(ECO_EQUIV_BUDGET_S) s"; \
	start=$$$$(date +%s); status=0; \
	( cd $$$$root && timeout $$$$(( $(ECO_EQUIV_BUDGET_S) + 300 )) $(EQUIV_TOOL) --config job.yaml ) 2>&1 \
	  | tee $$$$root/eqcheck.log || status=$$$$?; \
	echo "$(1)-equiv: exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	if [ $$$$status -ne 0 ]; then echo "$(1)-equiv: FAIL, only exit 0 is a proof"; exit 1; fi; \
	echo "$(1)-equiv: pass, both steps proved"
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_equiv,$(revision))))
