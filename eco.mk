# Late changes: patched sources, ECO stages and their checks
# Each revision is the base with one change order. Its RTL and bench are the
# frozen files with eco/REVISION.patch applied, in a copy under the build
# folder, so that rtl/ and tb/ still build the base.

ECO_REVISIONS := eco1 eco2
ECO_SOURCE_FILES := $(sort $(wildcard rtl/*.sv tb/*.sv)) design.json

.PHONY: eco-sources $(addsuffix -sources,$(ECO_REVISIONS)) $(addsuffix -synth,$(ECO_REVISIONS))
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
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_revision,$(revision))))
