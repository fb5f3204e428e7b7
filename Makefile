DESIGN = medlar_dedx
THREADS ?= 8
BUILD ?= build/flow
DESIGN_JSON ?= design.json
PYTHON ?= python3

include tools/tools.mk

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder)
endif

.PHONY: all synth floorplan place picture early clean-flow FORCE
all: picture

# STAGE STAMPS
# A stage's stamp holds the hash of its inputs' contents (and of the tools'
# versions) and is rewritten only when that hash changes, so a stage runs
# again when an input changes, not when a file is merely touched. Each stamp
# also holds the stamp of the stage before, which chains the hashes.
define hash_inputs
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# SYNTHESIS
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(wildcard flow/constraints/*.sdc)

synth: $(SYNTH_NETLIST)

$(BUILD)/stamps/synth: FORCE
	$(call hash_inputs,$(SYNTH_INPUTS),$(SYNTH_VERSION))

$(SYNTH_NETLIST): $(BUILD)/stamps/synth
	@mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(DESIGN_JSON),$(SYNTH_DIR)) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@cat $(SYNTH_DIR)/area.txt

# LAYOUT FLOW
# The OpenROAD-flow-scripts stages run one at a time through their do-
# targets, each only when its stamp changed.
ORFS_HOME = $(abspath $(BUILD))/orfs
ORFS_RESULTS = $(ORFS_HOME)/results/ihp-sg13g2/$(DESIGN)/base
OUTLINE_MK = $(BUILD)/floorplan/outline.mk
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_HOME) \
    OUTLINE_MK=$(abspath $(OUTLINE_MK)) NUM_CORES=$(THREADS) OPENROAD_EXE=$(LAYOUT_TOOL)
LAYOUT_INPUTS = flow/config.mk tools/tools.mk $(wildcard flow/constraints/*.sdc)

# export_def STAGE: keeps the stage's database and writes its DEF beside it
define export_def
	@mkdir -p $(BUILD)/$(1)
	cp $(ORFS_RESULTS)/$(2).odb $(BUILD)/$(1)/$(DESIGN).odb
	ODB_FILE=$(BUILD)/$(1)/$(DESIGN).odb DEF_FILE=$(BUILD)/$(1)/$(DESIGN).def \
	    $(call layout_script,flow/export_def.tcl) > $(BUILD)/$(1)/export_def.log
endef

# FLOORPLAN
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(SYNTH_DIR)/area.txt $(BUILD)/stamps/synth $(LAYOUT_INPUTS) \
    flow/outline.tcl flow/tracks.tcl flow/routing_layers.tcl flow/scan_swap.tcl \
    flow/macros.tcl flow/power_grid.tcl

floorplan: $(BUILD)/floorplan/$(DESIGN).odb

$(BUILD)/stamps/floorplan: $(SYNTH_NETLIST) FORCE
	$(call hash_inputs,$(FLOORPLAN_INPUTS),$(LAYOUT_VERSION))

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/stamps/floorplan
	tclsh flow/outline.tcl $(SYNTH_DIR)/area.txt $(OUTLINE_MK)
	@mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/flow/constraints/layout.sdc" > $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call export_def,floorplan,2_floorplan)

# PLACEMENT
# Global placement without pins, pins, timing-driven global placement,
# repair of slew and load, and detailed placement.
PLACE_INPUTS = $(BUILD)/stamps/floorplan $(LAYOUT_INPUTS) flow/pins.tcl

place: $(BUILD)/place/$(DESIGN).odb $(BUILD)/place/timing.txt

$(BUILD)/stamps/place: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call hash_inputs,$(PLACE_INPUTS),$(LAYOUT_VERSION))

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/stamps/place
	$(ORFS) do-place
	$(call export_def,place,3_place)

# Slow-corner func timing of the placed layout, wires estimated
$(BUILD)/stamps/place_timing: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call hash_inputs,$(BUILD)/stamps/place flow/report_timing.tcl $(wildcard flow/constraints/*.sdc),$(LAYOUT_VERSION))

$(BUILD)/place/timing.txt: $(BUILD)/stamps/place_timing
	ODB_FILE=$(BUILD)/place/$(DESIGN).odb REPORT_FILE=$@ \
	    $(call layout_script,flow/report_timing.tcl) > $(BUILD)/place/report_timing.log
	@grep -E "^(wns|tns)" $@

# PICTURE
picture: $(BUILD)/place/$(DESIGN).png

$(BUILD)/stamps/picture: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call hash_inputs,$(BUILD)/stamps/place flow/picture.tcl,)

$(BUILD)/place/$(DESIGN).png: $(BUILD)/stamps/picture
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/place/$(DESIGN).def IMAGE_FILE=$@ \
	    openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

# EARLY SIGN-OFF
# Constraints and taps on the placed layout, in every mode and corner.
early: $(BUILD)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).def

clean-flow:
	rm -rf $(BUILD)

FORCE:
include flow/checks.mk
