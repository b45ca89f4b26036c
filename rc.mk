# Wire values against sign-off

# A signed-off layout and the sign-off outputs of its base revision
RC_DB ?= $(SIGNOFF_BUILD_DIR)/final/final.odb
RC_DEF ?= $(basename $(RC_DB)).def
RC_SIGNOFF_DIR ?= $(SIGNOFF_OUT_DIR)/$(DESIGN)-base
RC_CORNER ?= slow_1p08V_125C
RC_SIGNOFF_SPEF ?= $(RC_SIGNOFF_DIR)/parasitics/$(RC_CORNER).spef
RC_SIGNOFF_FACTS ?= $(RC_SIGNOFF_DIR)/timing/func/$(RC_CORNER)/sta.tsv
RC_SIGNOFF_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
RC_DIR ?= $(BUILD_DIR)/rc
RC_PATH_COUNT ?= 100

.PHONY: rc-compare

# Time one layout session with one set of wire values
rc_session = $(call run_step,env STAGE_DB=$(RC_DB) RC_DIR=$(RC_DIR) RC_VALUES=$(1) RC_SPEF=$(RC_SIGNOFF_SPEF) \
  $(PNR) flow/rc_compare.tcl,rc_compare_$(1))

# Compare the flow's extraction and timing with sign-off's
# The flow times the layout three times: with its own wire values, with the
# platform's alone (as release 1.2 did), and on sign-off's own extraction.
rc-compare: flow/rc_compare.tcl flow/rc_compare.py
	@mkdir -p $(RC_DIR) $(LOG_DIR)
	$(call rc_session,flow)
	$(call rc_session,platform)
	$(call rc_session,spef)
	python3 flow/rc_compare.py --def $(RC_DEF) --tech-lef $(TECH_LEF) --wire-script $(PLATFORM_DIR)/setRC.tcl \
	  --rules flow=$(PLATFORM_DIR)/rcx_patterns.rules --rules signoff=$(RC_SIGNOFF_RULES) \
	  --cuts flow=$(RC_DIR)/flow_cuts.tsv --cuts platform=$(RC_DIR)/platform_cuts.tsv \
	  --spef signoff=$(RC_SIGNOFF_SPEF) --spef flow=$(RC_DIR)/flow_extracted.spef \
	  --spef platform=$(RC_DIR)/platform_extracted.spef --raw-capacitance \
	  --signoff-facts $(RC_SIGNOFF_FACTS) --paths flow=$(RC_DIR)/flow_paths.tsv \
	  --paths platform=$(RC_DIR)/platform_paths.tsv --paths signoff_spef=$(RC_DIR)/spef_paths.tsv \
	  --count $(RC_PATH_COUNT) --report $(RC_DIR)/rc_compare.rpt --endpoints $(RC_DIR)/rc_endpoints.tsv \
	  2>&1 | tee $(LOG_DIR)/rc_compare.log
