# Phalaborwa-CIR build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN ?= cir_top
BUILD_DIR ?= build/$(DESIGN)
THREADS ?= 4
SUB_TAPS ?= 2
DESIGN_JSON ?= design.json
SDC_FILE ?= constraints/$(DESIGN)_func.sdc
SDC_READ_DIR ?= /opt/signoff
DIE_WIDTH ?= 2276
STAGE_TIMEOUT ?= 5400

include tools/tools.mk

# RTL sources from the design description
RTL_FILES ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

# Kit views: the platform's cells and the kit's SRAM macros
# The platform's copy of the 64x64 Liberty gives its outputs a load limit of
# 6.4e-14 pF, which no wire meets, so the macros' views come from the kit.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
TYPICAL_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Layouts merged into the GDS
# The SRAM layouts hold a few empty cells of their own.
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)
GDS_ALLOW_EMPTY := RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
KLAYOUT := klayout -zz

# Cells kept out of synthesis
# The platform's list, scan flops (the flow swaps them in), three-state drivers,
# latches and delay cells. The clock gate stays usable where the RTL instantiates it.
CLOCK_GATE_CELL := sg13g2_slgcp_1
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
  sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dl* sg13g2_antennanp

# Modules kept whole in synthesis
# The crossing test is pure logic, so only a kept border leaves its gates named
# by their path, which the spare cells and the first late change look for.
KEEP_MODULES := cir_crossing_test

SYNTH_NETLIST := $(BUILD_DIR)/synth/synth.v
FLOORPLAN_DB := $(BUILD_DIR)/floorplan/floorplan.odb
PLACED_DB := $(BUILD_DIR)/place/placed.odb
CTS_DB := $(BUILD_DIR)/cts/cts.odb
ROUTED_DB := $(BUILD_DIR)/route/route.odb
FINAL_DB := $(BUILD_DIR)/final/final.odb
FINAL_GDS := $(BUILD_DIR)/final/final.gds
REPORT_DIR := $(BUILD_DIR)/reports
LOG_DIR := $(BUILD_DIR)/logs
export DESIGN BUILD_DIR THREADS SUB_TAPS SDC_FILE SDC_READ_DIR DIE_WIDTH RTL_FILES PLATFORM_DIR
export TECH_LEF CELL_LEFS SLOW_LIBS FAST_LIBS CLOCK_GATE_CELL DONT_USE_CELLS KEEP_MODULES SYNTH_NETLIST
export LEF_FILES := $(TECH_LEF) $(CELL_LEFS)
export SLOW_LIB_FILES := $(SLOW_LIBS)

FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/spef.tcl flow/eco_margin.tcl
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_replace.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/place.tcl flow/regions.tcl flow/spares.tcl flow/spare_sites.tcl flow/scan_stitch.tcl
CTS_SCRIPTS := flow/cts.tcl flow/macro_clocks.tcl
ROUTE_SCRIPTS := flow/route.tcl flow/congestion.py
FINISH_SCRIPTS := flow/finish.tcl flow/gds.py
REPORT_SCRIPTS := flow/report.tcl flow/utilization.tcl flow/image.tcl
VIEWS := $(TECH_LEF) $(CELL_LEFS) $(SLOW_LIBS) $(FAST_LIBS)

# Write a stage digest of file contents and settings
# The file is replaced only when the digest changes, so a fresh checkout with
# new dates reruns nothing.
define digest
	@mkdir -p $(@D) $(LOG_DIR) $(REPORT_DIR)
	@{ sha256sum $(1) | sed 's| .*/| |'; echo '$(2)'; echo '$(TOOL_VERSIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Run one step, logged and bounded in time
run_step = timeout $(STAGE_TIMEOUT) $(1) 2>&1 | tee $(LOG_DIR)/$(2).log

# Report a saved stage and draw it
define stage_report
	$(call run_step,env STAGE=$(1) STAGE_DB=$(2) $(PNR) flow/report.tcl,report_$(1))
	$(call run_step,env STAGE=$(1) STAGE_DEF=$(basename $(2)).def QT_QPA_PLATFORM=offscreen $(VIEWER) flow/image.tcl,image_$(1))
endef
VIEWER := openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: all synth floorplan place cts route finish views signoff ci-flow check-flow clean unit-sizes scan-enable-report FORCE
all: finish

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACED_DB)
cts: $(CTS_DB)
route: $(ROUTED_DB)
finish: $(FINAL_GDS)

# Synthesis
$(BUILD_DIR)/synth/synth.digest: FORCE
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(call digest,$(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) $(VIEWS),top=$(DESIGN) sub_taps=$(SUB_TAPS) dont_use=$(DONT_USE_CELLS) keep=$(KEEP_MODULES))

$(SYNTH_NETLIST): $(BUILD_DIR)/synth/synth.digest
	@echo "synth: $(DESIGN), SUB_TAPS=$(SUB_TAPS)"
	$(call run_step,$(SYNTH),synth)

# Cells per unit
# A second synthesis keeps every unit whole, so that each gate carries the path
# of its unit, and counts the cells of each; the flat netlist gives the total
# that the layout takes.
UNIT_MODULES := cir_crossing_test cir_pass_through cir_ingest_fifo cir_accumulator \
  cir_accumulator_lane cir_search_control cir_noise_floor cir_residual_store cir_edge_scan \
  cir_template_fit cir_subtract cir_report cir_apb_bridge cir_registers cir_reset_sync cir_sync
unit-sizes: $(SYNTH_NETLIST)
	@$(MAKE) --no-print-directory synth BUILD_DIR=$(BUILD_DIR)/unit_sizes KEEP_MODULES="$(UNIT_MODULES)"
	python3 flow/unit_sizes.py $(BUILD_DIR)/unit_sizes/synth/synth.v $(SYNTH_NETLIST) | tee $(REPORT_DIR)/unit_sizes.rpt

# Floorplan, scan replacement and power grid
$(BUILD_DIR)/floorplan/floorplan.digest: $(SYNTH_NETLIST) FORCE
	$(call digest,$< $(SDC_FILE) $(FLOW_COMMON) $(FLOORPLAN_SCRIPTS) $(REPORT_SCRIPTS) $(VIEWS),die_width=$(DIE_WIDTH))

$(FLOORPLAN_DB): $(BUILD_DIR)/floorplan/floorplan.digest
	$(call run_step,$(PNR) flow/floorplan.tcl,floorplan)
	$(call stage_report,floorplan,$@)

# Placement, spare cells and scan stitching
$(BUILD_DIR)/place/placed.digest: $(FLOORPLAN_DB) FORCE
	$(call digest,$< $(SDC_FILE) $(FLOW_COMMON) $(PLACE_SCRIPTS) $(REPORT_SCRIPTS) $(VIEWS),)

$(PLACED_DB): $(BUILD_DIR)/place/placed.digest
	$(call run_step,$(PNR) flow/place.tcl,place)
	$(call stage_report,placed,$@)

# Clock trees, then setup and hold repair on them
$(BUILD_DIR)/cts/cts.digest: $(PLACED_DB) FORCE
	$(call digest,$< $(SDC_FILE) $(FLOW_COMMON) $(CTS_SCRIPTS) $(REPORT_SCRIPTS) $(VIEWS) $(TOOL_OPTIONS),)

$(CTS_DB): $(BUILD_DIR)/cts/cts.digest
	$(call run_step,$(PNR) flow/cts.tcl,cts)
	$(call stage_report,cts,$@)

# Global routing, antenna and timing repair, detailed routing
$(BUILD_DIR)/route/route.digest: $(CTS_DB) FORCE
	$(call digest,$< $(SDC_FILE) $(FLOW_COMMON) $(ROUTE_SCRIPTS) $(REPORT_SCRIPTS) $(VIEWS) $(TOOL_OPTIONS),)

$(ROUTED_DB): $(BUILD_DIR)/route/route.digest
	$(call run_step,$(PNR) flow/route.tcl,route) || { $(call congestion_picture); exit 1; }
	$(call congestion_picture)
	$(call stage_report,routed,$@)

# Draw the gcell edges that global routing found over capacity
congestion_picture = $(call run_step,$(KLAYOUT) -rd def_file=$(basename $(CTS_DB)).def -rd lef_files="$(CELL_LEFS)" \
  -rd report_file=$(REPORT_DIR)/routed_congestion.rpt -rd png_file=$(REPORT_DIR)/routed_congestion.png \
  -r flow/congestion.py,congestion)

# Fill, final views and the merged GDS
$(BUILD_DIR)/final/final.digest: $(ROUTED_DB) FORCE
	$(call digest,$< $(SDC_FILE) $(FLOW_COMMON) $(FINISH_SCRIPTS) $(REPORT_SCRIPTS) $(VIEWS) $(CELL_GDS) $(TOOL_OPTIONS),)

$(FINAL_DB): $(BUILD_DIR)/final/final.digest
	$(call run_step,$(PNR) flow/finish.tcl,finish)

$(FINAL_GDS): $(FINAL_DB)
	$(call run_step,$(KLAYOUT) -rd def_file=$(basename $<).def -rd gds_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEFS)" -rd cell_gds="$(CELL_GDS)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -r flow/gds.py,gds)
	$(call stage_report,final,$<)

# Hand-off views
# Each view is written in a session of its own. The timing models read one
# corner each and the functional constraints without their input drivers.
VIEW_DIR := $(BUILD_DIR)/views
MODES := func shift
VIEW_CORNERS := slow typical fast
VIEW_LIBS_slow := $(SLOW_LIBS)
VIEW_LIBS_typical := $(TYPICAL_LIBS)
VIEW_LIBS_fast := $(FAST_LIBS)
VIEW_SCRIPTS := flow/settings.tcl flow/spef.tcl flow/views.tcl
VIEW_FILES := $(addprefix $(VIEW_DIR)/$(DESIGN),.gds .lef .v .spef) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(MODES),$(VIEW_DIR)/$(DESIGN)_$(mode).sdc)
NO_DRIVER_SDC := $(VIEW_DIR)/work/$(DESIGN)_func_no_drivers.sdc

# Run one view session and require its file
define view_session
	@mkdir -p $(@D) $(LOG_DIR)
	$(call run_step,env VIEW=$(1) VIEW_FILE=$@ VIEW_CORNER=$(2) VIEW_LIBS="$(VIEW_LIBS_$(2))" VIEW_SDC=$(3) $(PNR) flow/views.tcl,views_$(notdir $@))
	@test -s $@ || { echo "views: FAIL, $@ was not written"; exit 1; }
endef

# Copy a file of the final stage and require it
define view_copy
	@mkdir -p $(@D)
	@test -s $(1) || { echo "views: FAIL, $(1) is missing or empty"; exit 1; }
	cp $(1) $@
endef

views: $(VIEW_FILES)
	@echo "views: $(words $(VIEW_FILES)) views in $(VIEW_DIR)"

$(VIEW_DIR)/$(DESIGN).gds: $(FINAL_GDS)
	$(call view_copy,$<)

$(VIEW_DIR)/$(DESIGN).v: $(FINAL_GDS)
	$(call view_copy,$(BUILD_DIR)/final/final.v)

$(VIEW_DIR)/$(DESIGN).spef: $(FINAL_GDS)
	$(call view_copy,$(BUILD_DIR)/final/final.spef)

$(VIEW_DIR)/$(DESIGN).lef: $(FINAL_GDS) $(VIEW_SCRIPTS)
	$(call view_session,lef,slow,)

$(NO_DRIVER_SDC): $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@if grep -q 'set_driving_cell' $@; then echo "views: FAIL, $@ still sets a driving cell"; exit 1; fi

$(VIEW_DIR)/$(DESIGN)_%.lib: $(FINAL_GDS) $(NO_DRIVER_SDC) $(VIEW_SCRIPTS)
	$(call view_session,liberty,$*,$(NO_DRIVER_SDC))

$(VIEW_DIR)/$(DESIGN)_%.sdc: $(FINAL_GDS) constraints/$(DESIGN)_%.sdc $(VIEW_SCRIPTS)
	$(call view_session,sdc,slow,constraints/$(DESIGN)_$*.sdc)

# Sign-off from a clean build folder
# The whole flow runs to the views in its own folder, then both ECOs on its
# routed base and their views, and the synthesis of each revision's patched
# RTL, which its sign-off compares with the ECO netlist. The sign-off command and the project's own
# checks then run on each revision. Every step runs, and the target fails at
# the end unless every verdict is SIGNOFF PASS and every check passed. With
# SIGNOFF_RELEASE=1 the command judges the release bars.
SIGNOFF_BUILD_DIR ?= build/release
SIGNOFF_THREADS ?= 8
SIGNOFF_OUT_DIR ?= build/signoff
SIGNOFF_TIMEOUT ?= 14400
SIGNOFF_RELEASE ?= 0
SIGNOFF_REVISIONS = base $(ECO_REVISIONS)
SIGNOFF_LOG_DIR = $(SIGNOFF_BUILD_DIR)/signoff_logs
SIGNOFF_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(SIGNOFF_BUILD_DIR) THREADS=$(SIGNOFF_THREADS)
SIGNOFF_FLAGS = $(if $(filter 1,$(SIGNOFF_RELEASE)),--release,)

# Run one sign-off step, logged, and note its outcome
define signoff_step
	@echo "signoff: $(1)"
	@start=$$(date +%s); status=0; \
	( $(2) ) > $(SIGNOFF_LOG_DIR)/$(3).log 2>&1 || status=$$?; \
	tail -n 5 $(SIGNOFF_LOG_DIR)/$(3).log; \
	if [ $$status -eq 0 ]; then outcome=pass; else outcome="FAIL (exit $$status)"; fi; \
	echo "$(1): $$outcome" >> $(SIGNOFF_LOG_DIR)/summary.txt; \
	echo "signoff: $(1): $$outcome after $$(( $$(date +%s) - start )) s"
endef

# Final layout folder of a revision
revision_dir = $(if $(filter base,$(1)),$(SIGNOFF_BUILD_DIR),$(SIGNOFF_BUILD_DIR)/$(1))

# Sign off each revision, all of them side by side
# The sign-off command takes up to 40 minutes a revision, most of it in one
# single-threaded proof, so the revisions run together, each with a share
# of the threads. Each run holds up to about 8 GB, and three at 5 threads
# with other jobs beside them ran out of memory on a 47 GB machine.
SIGNOFF_COMMANDS = $(addprefix signoff-command-,$(SIGNOFF_REVISIONS))
SIGNOFF_REVISION_THREADS ?= 3

signoff-command-%:
	$(call signoff_step,$*: sign-off command,timeout $(SIGNOFF_TIMEOUT) signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) \
	  -D variant=$* -D build=$(SIGNOFF_BUILD_DIR) -j $(SIGNOFF_REVISION_THREADS) --out $(SIGNOFF_OUT_DIR)/$(DESIGN)-$*,$*_signoff_command)

# Run the project's checks on one signed-off revision
define signoff_revision
	$(call signoff_step,$(1): sign-off verdict,tail -n 1 $(SIGNOFF_LOG_DIR)/$(1)_signoff_command.log | grep -E '^SIGNOFF PASS( |$$)',$(1)_signoff_verdict)
	$(call signoff_step,$(1): floorplan and scan targets on the final layout,env BUILD_DIR=$(SIGNOFF_BUILD_DIR) \
	  STAGE_DB=$(call revision_dir,$(1))/final/final.odb FLOORPLAN_DEF=$(SIGNOFF_BUILD_DIR)/floorplan/floorplan.def \
	  timeout $(STAGE_TIMEOUT) $(PNR) flow/check_targets.tcl,$(1)_check_targets_final)
	$(call signoff_step,$(1): spare plan on the final layout,$(SIGNOFF_MAKE) check-spares STAGE=$(1) \
	  STAGE_DB=$(call revision_dir,$(1))/final/final.odb,$(1)_check_spares)
	$(call signoff_step,$(1): constant macro pins on short tie nets,$(SIGNOFF_MAKE) check-ties \
	  STAGE_DB=$(call revision_dir,$(1))/final/final.odb,$(1)_check_ties)
	$(call signoff_step,$(1): scan shift through every chain,$(SIGNOFF_MAKE) scan-shift \
	  NETSIM_NETLIST=$(call revision_dir,$(1))/final/final.v NETSIM_DIR=$(call revision_dir,$(1))/netsim,$(1)_scan_shift)
	$(call signoff_step,$(1): four-state reset check,$(SIGNOFF_MAKE) xcheck \
	  NETSIM_NETLIST=$(call revision_dir,$(1))/final/final.v NETSIM_DIR=$(call revision_dir,$(1))/netsim,$(1)_xcheck)

endef

# Prove one ECO netlist against its patched RTL
define signoff_equiv
	$(call signoff_step,$(1): equivalence of the ECO netlist and the patched RTL,$(SIGNOFF_MAKE) $(1)-equiv,$(1)_equiv)

endef

# List the masks that one ECO revision changes
define signoff_masks
	$(call signoff_step,$(1): masks changed from the base,$(SIGNOFF_MAKE) $(1)-masks,$(1)_masks)

endef

signoff:
	rm -rf $(SIGNOFF_BUILD_DIR)
	@mkdir -p $(SIGNOFF_LOG_DIR)
	@echo "signoff: flow to GDS, ECOs and views in $(SIGNOFF_BUILD_DIR), $(SIGNOFF_THREADS) threads"
	@start=$$(date +%s); \
	$(SIGNOFF_MAKE) finish views $(ECO_REVISIONS) $(addsuffix -views,$(ECO_REVISIONS)) $(addsuffix -synth,$(ECO_REVISIONS)) > $(SIGNOFF_LOG_DIR)/flow.log 2>&1 \
	  || { tail -n 30 $(SIGNOFF_LOG_DIR)/flow.log; echo "signoff: FAIL, the flow stopped"; exit 1; }; \
	echo "signoff: flow done in $$(( $$(date +%s) - start )) s"
	$(call signoff_step,base: floorplan and scan targets on the placed layout,env BUILD_DIR=$(SIGNOFF_BUILD_DIR) \
	  STAGE_DB=$(SIGNOFF_BUILD_DIR)/place/placed.odb FLOORPLAN_DEF=$(SIGNOFF_BUILD_DIR)/floorplan/floorplan.def \
	  timeout $(STAGE_TIMEOUT) $(PNR) flow/check_targets.tcl,base_check_targets_placed)
	@$(MAKE) --no-print-directory -j $(words $(SIGNOFF_REVISIONS)) $(SIGNOFF_COMMANDS)
	$(foreach revision,$(SIGNOFF_REVISIONS),$(call signoff_revision,$(revision)))
	$(foreach revision,$(ECO_REVISIONS),$(call signoff_equiv,$(revision)))
	$(call signoff_step,base: scan enable network in shift mode,$(SIGNOFF_MAKE) scan-enable-report,base_scan_enable)
	$(foreach revision,$(ECO_REVISIONS),$(call signoff_masks,$(revision)))
	@cat $(SIGNOFF_LOG_DIR)/summary.txt
	@if grep -qv ': pass$$' $(SIGNOFF_LOG_DIR)/summary.txt; then \
	  echo "signoff: FAIL, not signed off (logs in $(SIGNOFF_LOG_DIR), reports in $(SIGNOFF_OUT_DIR))"; exit 1; \
	fi
	@echo "signoff: PASS, the sign-off command and every project check passed on every revision"

# Time the scan enable network in shift mode on a final layout
scan-enable-report: $(FINAL_GDS) flow/scan_enable_report.tcl constraints/$(DESIGN)_shift.sdc
	$(call run_step,env STAGE_DB=$(or $(STAGE_DB),$(FINAL_DB)) STAGE_SPEF=$(or $(STAGE_SPEF),$(BUILD_DIR)/final/final.spef) \
	  SHIFT_SDC=constraints/$(DESIGN)_shift.sdc $(PNR) flow/scan_enable_report.tcl,scan_enable_report)

# Continuous integration: through placement, then the flow checks
ci-flow: check-flow

check-flow: $(PLACED_DB) flow/check_flow.tcl
	$(call run_step,env STAGE_DB=$(PLACED_DB) $(PNR) flow/check_flow.tcl,check_flow)

clean:
	rm -rf $(BUILD_DIR)

# Continuous integration and sign-off targets
include ci.mk
include spares.mk
include ties.mk
include tools/netsim.mk
include tools/activity.mk
include power.mk
include eco.mk
include tools/eco_equiv.mk
include fit_compare.mk
include drop_reset.mk
include area.mk
include rc.mk

FORCE:
