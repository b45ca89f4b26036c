# Late changes: patched sources, ECO stages and their checks
# Each revision is the base with one change order. Its RTL and bench are the
# frozen files with eco/REVISION.patch applied, in a copy under the build
# folder, so that rtl/ and tb/ still build the base.

ECO_REVISIONS := eco1 eco2

# Cells that each revision's new logic may use
# eco1 is a metal-only change, so its logic is mapped onto the masters of
# the spare clusters alone (flow/settings.tcl); eco2 may add any cell.
LIBRARY_CELLS := $(shell grep -E '^[[:space:]]*cell[[:space:]]*.[[:space:]]*"?sg13g2_' $(firstword $(SLOW_LIBS)) | grep -o 'sg13g2_[a-z0-9_]*')
SPARE_MASTERS := sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_1 sg13g2_buf_4 \
  sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_a22oi_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_nand3_1 sg13g2_dlygate4sd3_1
eco1_CONE_DONT_USE := $(filter-out $(SPARE_MASTERS),$(LIBRARY_CELLS))
eco2_CONE_DONT_USE := $(DONT_USE_CELLS)
ECO_SOURCE_FILES := $(sort $(wildcard rtl/*.sv tb/*.sv)) design.json

.PHONY: eco-sources ecos $(ECO_REVISIONS) $(addsuffix -views,$(ECO_REVISIONS)) $(addsuffix -masks,$(ECO_REVISIONS)) $(addsuffix -sources,$(ECO_REVISIONS)) $(addsuffix -synth,$(ECO_REVISIONS))
ecos: $(ECO_REVISIONS)
eco-sources: $(addsuffix -sources,$(ECO_REVISIONS))

define eco_revision
$(1)_DIR := $(BUILD_DIR)/$(1)
$(1)_DESIGN_JSON := $(BUILD_DIR)/$(1)/design.json

# Copy the frozen sources and apply the revision's patch
$(BUILD_DIR)/$(1)/sources.digest: FORCE
	$$(call digest,$(ECO_SOURCE_FILES) eco/$(1).patch flow/eco_design.py,)

$(BUILD_DIR)/$(1)/design.json: $(BUILD_DIR)/$(1)/sources.digest
	rm -rf $(BUILD_DIR)/$(1)/src
	mkdir -p $(BUILD_DIR)/$(1)/src
	cp -r rtl tb design.json $(BUILD_DIR)/$(1)/src/
	patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(BUILD_DIR)/$(1)/src < eco/$(1).patch
	python3 flow/eco_design.py $(BUILD_DIR)/$(1)/src/design.json $(BUILD_DIR)/$(1)/src $$@

$(1)-sources: $(BUILD_DIR)/$(1)/design.json

# Synthesize the patched RTL, the reference of the revision's equivalence
# The file list is passed on, since the base's list is in the environment.
$(1)-synth: $(BUILD_DIR)/$(1)/design.json
	@files=$$$$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $$<); \
	$$(MAKE) --no-print-directory synth BUILD_DIR=$(BUILD_DIR)/$(1) DESIGN_JSON=$$< RTL_FILES="$$$$files"

# Synthesize the new logic of the change on its own
$(BUILD_DIR)/$(1)/cone/cone.digest: FORCE
	$$(call digest,eco/$(1)_cone.sv eco/$(1)_cone.sdc $(CONE_SCRIPT) $(SLOW_LIBS),top=$(1)_cone dont_use=$($(1)_CONE_DONT_USE))

$(BUILD_DIR)/$(1)/cone/cone.v: $(BUILD_DIR)/$(1)/cone/cone.digest
	$$(call run_step,env CONE_TOP=$(1)_cone CONE_RTL=eco/$(1)_cone.sv CONE_SDC=eco/$(1)_cone.sdc CONE_NETLIST=$$@ \
	  DONT_USE_CELLS="$($(1)_CONE_DONT_USE)" $(CONE_SYNTH),$(1)_cone)
	@test -s $$@ || { echo "$(1): FAIL, no netlist of the new logic"; exit 1; }

# Find the base nets that the change joins
$(BUILD_DIR)/$(1)/nets.digest: $(FINAL_DB) FORCE
	$$(call digest,$(BUILD_DIR)/final/final.v flow/eco_nets.py tests/netlist/netlist.py tests/netlist/liberty.py,)

$(BUILD_DIR)/$(1)/nets.tcl: $(BUILD_DIR)/$(1)/nets.digest
	$$(call run_step,python3 flow/eco_nets.py $(1) $(BUILD_DIR)/final/final.v $(firstword $(SLOW_LIBS)) $$@,$(1)_nets)

# Edit, place and route the change on the routed base
$(BUILD_DIR)/$(1)/final/final.digest: $(FINAL_DB) $(BUILD_DIR)/$(1)/cone/cone.v $(BUILD_DIR)/$(1)/nets.tcl FORCE
	$$(call digest,$(FINAL_DB) $(BUILD_DIR)/$(1)/cone/cone.v $(BUILD_DIR)/$(1)/nets.tcl $(SDC_FILE) $(FLOW_COMMON) \
	  flow/eco.tcl flow/$(1).tcl $(VIEWS) $(TOOL_OPTIONS),)

$(BUILD_DIR)/$(1)/final/final.odb: $(BUILD_DIR)/$(1)/final/final.digest
	$$(call run_step,env BUILD_DIR=$(BUILD_DIR)/$(1) ECO=$(1) ECO_DIR=$(BUILD_DIR)/$(1) BASE_DB=$(FINAL_DB) \
	  CONE_NETLIST=$(BUILD_DIR)/$(1)/cone/cone.v ECO_NETS=$(BUILD_DIR)/$(1)/nets.tcl $(PNR) flow/$(1).tcl,$(1))

$(BUILD_DIR)/$(1)/final/final.gds: $(BUILD_DIR)/$(1)/final/final.odb
	$$(call run_step,$(KLAYOUT) -rd def_file=$$(basename $$<).def -rd gds_file=$$@ \
	  -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEFS)" -rd cell_gds="$(CELL_GDS)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -r flow/gds.py,$(1)_gds)
	$$(call run_step,env BUILD_DIR=$(BUILD_DIR)/$(1) STAGE=final STAGE_DB=$$< $(PNR) flow/report.tcl,$(1)_report)
	$$(call run_step,env BUILD_DIR=$(BUILD_DIR)/$(1) STAGE=final STAGE_DEF=$$(basename $$<).def QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) flow/image.tcl,$(1)_image)

$(1): $(BUILD_DIR)/$(1)/final/final.gds

# List the masks that the revision changes from the base
$(1)-masks: $(BUILD_DIR)/$(1)/final/final.gds
	$$(call run_step,$(KLAYOUT) -r flow/mask_diff.py -rd base=$(FINAL_GDS) -rd changed=$$< \
	  -rd report=$(BUILD_DIR)/$(1)/reports/masks.rpt,$(1)_masks)

# Write the revision's hand-off views from its final layout
$(1)-views: $(BUILD_DIR)/$(1)/final/final.gds
	@$$(MAKE) --no-print-directory views BUILD_DIR=$(BUILD_DIR)/$(1) \
	  -o $(BUILD_DIR)/$(1)/final/final.gds -o $(BUILD_DIR)/$(1)/final/final.odb -o $(BUILD_DIR)/$(1)/final/final.digest
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_revision,$(revision))))
