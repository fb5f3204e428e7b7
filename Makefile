DESIGN = medlar_dedx
# Layouts repeat exactly only at the same thread count. Release 1.1 was
# made at 7.
THREADS ?= 7
BUILD ?= build/flow
DESIGN_JSON ?= design.json
PYTHON ?= python3

include tools/tools.mk

# CONSTRAINTS
# Each level's mode files (func, shift and the layout flow's) stand in one
# folder and source flow/constraints/common.sdc. Scripts read the folder
# from CONSTRAINTS too.
export CONSTRAINTS ?= flow/constraints
CONSTRAINT_FILES = $(wildcard $(CONSTRAINTS)/*.sdc)

# OUTLINE
# The base keeps the outline with which it was released, 3,174.72 x
# 790.02 um, since integration has built its socket around it. Its cell
# area must then stay within the base's starting utilization of 46.5%
# (flow/outline.tcl).
ifeq ($(DESIGN),medlar_dedx)
DIE_HEIGHT = 790.02
DIE_WIDTH = 3174.72

# Every signal pin stays at the place, layer and size with which the base
# was released (flow/f133_pins.tsv, from release 1.4's base, which release
# 1.5 kept). Placed from the mended RTL, 104 pins moved against it.
export PIN_TABLE = flow/f133_pins.tsv

# Spare groups stand within 45 um of every served register, as on the
# derivative and the speed grade. At 50 um the repair on the base laid out
# from the mended RTL moved u_state.token[17] to 60.7 um from its group,
# over the floorplan check's 60 um.
export SPARE_RADIUS = 45
endif

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder)
endif

.PHONY: all synth floorplan place picture early equiv check-floorplan check-final check-selftest ci signoff-ci signoff clean-flow FORCE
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
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(CONSTRAINT_FILES)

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
ORFS_LOGS = $(ORFS_HOME)/logs/ihp-sg13g2/$(DESIGN)/base
OUTLINE_MK = $(BUILD)/floorplan/outline.mk
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_HOME) DESIGN_NAME=$(DESIGN) DESIGN_NICKNAME=$(DESIGN) \
    OUTLINE_MK=$(abspath $(OUTLINE_MK)) NUM_CORES=$(THREADS) OPENROAD_EXE=$(LAYOUT_TOOL)
LAYOUT_INPUTS = flow/config.mk tools/tools.mk $(CONSTRAINT_FILES)

# export_def STAGE: keeps the stage's database and writes its DEF and
# netlist beside it
define export_def
	@mkdir -p $(BUILD)/$(1)
	cp $(ORFS_RESULTS)/$(2).odb $(BUILD)/$(1)/$(DESIGN).odb
	ODB_FILE=$(BUILD)/$(1)/$(DESIGN).odb DEF_FILE=$(BUILD)/$(1)/$(DESIGN).def \
	    VERILOG_FILE=$(BUILD)/$(1)/$(DESIGN).v \
	    $(call layout_script,flow/export_def.tcl) > $(BUILD)/$(1)/export_def.log
endef

# FLOORPLAN
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(SYNTH_DIR)/area.txt $(BUILD)/stamps/synth $(LAYOUT_INPUTS) \
    flow/outline.tcl flow/tracks.tcl flow/routing_layers.tcl flow/floorplan_hook.tcl \
    flow/tie_cells.tcl flow/scan_swap.tcl flow/check_constraints.tcl flow/macros.tcl \
    flow/power_grid.tcl flow/power_check.tcl

floorplan: $(BUILD)/floorplan/$(DESIGN).odb

$(BUILD)/stamps/floorplan: $(SYNTH_NETLIST) FORCE
	$(call hash_inputs,$(FLOORPLAN_INPUTS),$(LAYOUT_VERSION)$(if $(DIE_HEIGHT), die height $(DIE_HEIGHT))$(if $(DIE_WIDTH), width $(DIE_WIDTH)))

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/stamps/floorplan
	tclsh flow/outline.tcl $(SYNTH_DIR)/area.txt $(OUTLINE_MK) $(DIE_HEIGHT) $(DIE_WIDTH)
	@mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/$(CONSTRAINTS)/layout.sdc" > $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	@$(call check_sdc_log,$(ORFS_LOGS)/2_*.log)
	$(call export_def,floorplan,2_floorplan)

# PLACEMENT
# Global placement without pins, pins, timing-driven global placement,
# repair of slew and load, and detailed placement.
PLACE_INPUTS = $(BUILD)/stamps/floorplan $(LAYOUT_INPUTS) flow/pins.tcl flow/sort_channel.tcl \
    flow/global_place_hook.tcl flow/scan_chains.tcl flow/post_global_place.tcl flow/tie_cells.tcl \
    flow/port_registers.tcl flow/spare_cells.tcl $(PIN_TABLE)

place: $(BUILD)/place/$(DESIGN).odb $(BUILD)/place/timing.txt

$(BUILD)/stamps/place: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call hash_inputs,$(PLACE_INPUTS),$(LAYOUT_VERSION)$(if $(SPARE_RADIUS), spare radius $(SPARE_RADIUS)))

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/stamps/place
	$(ORFS) do-place
	@$(call check_sdc_log,$(ORFS_LOGS)/3_*.log)
	$(call export_def,place,3_place)

# Slow-corner func timing of the placed layout, wires estimated
$(BUILD)/stamps/place_timing: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call hash_inputs,$(BUILD)/stamps/place flow/report_timing.tcl flow/check_constraints.tcl \
	    $(CONSTRAINT_FILES),$(LAYOUT_VERSION))

$(BUILD)/place/timing.txt: $(BUILD)/stamps/place_timing
	ODB_FILE=$(BUILD)/place/$(DESIGN).odb REPORT_FILE=$@ REPORTS_DIR=$(BUILD)/place \
	    $(call layout_script,flow/report_timing.tcl) > $(BUILD)/place/report_timing.log 2>&1 \
	    || (tail -20 $(BUILD)/place/report_timing.log; exit 1)
	@$(call check_sdc_log,$(BUILD)/place/report_timing.log)
	@grep -E "^(wns|tns|worst slack|state write data)" $@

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

# EQUIVALENCE
# The placed netlist, scan stitched, against the RTL with scan_en at 0
equiv: $(BUILD)/place/$(DESIGN).odb
	$(call prove_equivalence,$(BUILD)/place/$(DESIGN).v,$(BUILD)/equiv)

# FLOORPLAN CHECK
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_LEFS = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(foreach macro,2P_512x32 1P_512x64 1P_512x16 1P_256x48 1P_64x64, \
        $(KIT)/sg13g2_sram/lef/RM_IHPSG13_$(macro)_c2_bm_bist.lef)
check_floorplan = $(PYTHON) scripts/check_floorplan.py --lef $(CHECK_LEFS) --config flow/config.mk \
    --outline $(OUTLINE_MK) --def

check-floorplan: $(BUILD)/floorplan/$(DESIGN).odb $(BUILD)/place/$(DESIGN).odb
	$(check_floorplan) $(BUILD)/floorplan/$(DESIGN).def --utilization 46 1 --skip-pins
	$(check_floorplan) $(BUILD)/place/$(DESIGN).def --chains 16 --spares

# The same check on the final layout gives the utilization there, by the
# specification's definition (logic cells, tree and repair buffers included,
# no taps, fill or antenna diodes, over the core less the macros).
check-final: $(BUILD)/final/$(DESIGN).odb
	$(check_floorplan) $(BUILD)/final/$(DESIGN).def --chains 16 --spares

# SELF-TESTS
# Each check runs on a broken copy of its input and must fail there, with
# its own message: expect_check_failure NAME,COMMAND,PATTERN
SELFTEST_DIR = $(BUILD)/selftest
define expect_check_failure
	@if ( $(2) ) > $(SELFTEST_DIR)/$(1).log 2>&1; then \
	    echo "selftest $(1): the check passed a broken input"; exit 1; fi
	@if ! grep -qE '$(3)' $(SELFTEST_DIR)/$(1).log; then \
	    echo "selftest $(1): the check failed for another reason"; tail -5 $(SELFTEST_DIR)/$(1).log; exit 1; fi
	@echo "selftest $(1): fails as it should"
endef
layout_selftest = SELFTEST_CASE=$(1) ODB_FILE=$(BUILD)/floorplan/$(DESIGN).odb SELFTEST_DIR=$(SELFTEST_DIR) \
    REPORTS_DIR=$(SELFTEST_DIR) $(call layout_script,flow/selftest.tcl)

check-selftest: $(BUILD)/floorplan/$(DESIGN).odb $(BUILD)/place/$(DESIGN).odb flow/selftest.tcl
	rm -rf $(SELFTEST_DIR)
	mkdir -p $(SELFTEST_DIR)
	sed -E '/u_line_buffer\.u_ram /s/\) FS ;/) N ;/' $(BUILD)/floorplan/$(DESIGN).def > $(SELFTEST_DIR)/flipped.def
	$(call expect_check_failure,macro_orientation,$(check_floorplan) $(SELFTEST_DIR)/flipped.def --utilization 46 1 --skip-pins,LB is N)
	sed -E '0,/\( [^ ]+ SCD \)/s/\( [^ ]+ SCD \)//' $(BUILD)/place/$(DESIGN).def > $(SELFTEST_DIR)/broken_chain.def
	$(call expect_check_failure,scan_chain,$(check_floorplan) $(SELFTEST_DIR)/broken_chain.def --chains 16,chain [0-9]+ breaks)
	sed -E '/- core_clk \+ NET/,/(PLACED|FIXED)/s/(PLACED|FIXED) \( [0-9]+ /\1 ( 220000 /' $(BUILD)/place/$(DESIGN).def > $(SELFTEST_DIR)/clock_pin.def
	$(call expect_check_failure,clock_pin,$(check_floorplan) $(SELFTEST_DIR)/clock_pin.def --chains 16,outside the ST1/ST2 gap)
	$(call expect_check_failure,supply,$(call layout_selftest,supply),supply pins are on no supply net)
	$(call expect_check_failure,macro_overlap,$(call layout_selftest,macro_overlap),overlap)
	mkdir -p $(SELFTEST_DIR)/endpoint $(SELFTEST_DIR)/unmatched
	cp flow/constraints/*.sdc $(SELFTEST_DIR)/endpoint/
	sed -i '/create_clock -name link_clk/d' $(SELFTEST_DIR)/endpoint/common.sdc
	$(call expect_check_failure,endpoint,SDC_FILE=$(SELFTEST_DIR)/endpoint/layout.sdc \
	    $(call layout_selftest,endpoint),constraints leave gaps)
	cp flow/constraints/*.sdc $(SELFTEST_DIR)/unmatched/
	echo 'set_false_path -to [get_pins no_such_register/D]' >> $(SELFTEST_DIR)/unmatched/layout.sdc
	-SDC_FILE=$(SELFTEST_DIR)/unmatched/layout.sdc $(call layout_selftest,unmatched) \
	    > $(SELFTEST_DIR)/unmatched_run.log 2>&1
	$(call expect_check_failure,unmatched,$(call check_sdc_log,$(SELFTEST_DIR)/unmatched_run.log),not in the design)
	sed -zE 's/sg13g2_buf_1 (output[0-9]+) \(\.A\(([^)]*)\),(\s*)\.X\(res_valid\)\)/sg13g2_inv_1 \1 (.A(\2),\3.Y(res_valid))/' \
	    $(BUILD)/place/$(DESIGN).v > $(SELFTEST_DIR)/changed.v
	$(call expect_check_failure,equivalence,$(call prove_equivalence,$(SELFTEST_DIR)/changed.v,$(SELFTEST_DIR)/equiv),equivalence check exit 1)
	sed -E '/^ *- spare_assoc_/d; s/\( spare_assoc_[^ ]+ [^ ]+ \)//g' $(BUILD)/place/$(DESIGN).def > $(SELFTEST_DIR)/no_spares.def
	$(call expect_check_failure,spares,$(check_floorplan) $(SELFTEST_DIR)/no_spares.def --chains 16 --spares,no spare group serves the assoc registers)
	$(call expect_check_failure,drc_markers,$(PYTHON) scripts/drc_markers.py tests/cases/drc_one_marker.lyrdb,1 markers)

# STEPS
# step_loop FOLDER,STEPS: makes every step even after one fails, with its
# log in FOLDER, and appends each result to FOLDER/summary.txt.
# run_steps FOLDER,STEPS[,keep]: the same after emptying the summary (kept
# with keep), and ends on a count of every result in it.
define step_loop
{ for step in $(2); do \
    start=$$(date +%s); \
    if $(MAKE) --no-print-directory $$step > $(1)/$$step.log 2>&1; then result=passed; else result=failed; fi; \
    echo "$$step $$result $$(( $$(date +%s) - start )) s" | tee -a $(1)/summary.txt; \
done; }
endef

define run_steps
	@mkdir -p $(1)
	@$(if $(3),true,rm -f $(1)/summary.txt)
	@$(call step_loop,$(1),$(2))
	@for log in $$(grep " failed " $(1)/summary.txt | cut -d' ' -f1); do \
	    echo "--- $$log"; tail -5 $(1)/$$log.log; done
	@passed=$$(grep -c " passed " $(1)/summary.txt); \
	    failed=$$(grep -c " failed " $(1)/summary.txt); \
	    echo "$$passed passed, $$failed failed"; test $$failed -eq 0
endef

# CONTINUOUS INTEGRATION
CI_SIGNOFF = lock,design,bench,coverage,mutants
CI_ECO_SIGNOFF = lock,design,bench
CI_STEPS = signoff-ci signoff-ci-eco table-reset-sim selftest-table-reset-sim synth floorplan place check-floorplan check-selftest equiv early \
    signoff-ci-s16 s16-synth s16-floorplan s16-place s16-check-floorplan s16-equiv s16-early \
    signoff-ci-f133 f133-synth f133-floorplan f133-place f133-check-floorplan f133-early f133-advance-table

signoff-ci:
	signoff run signoff/$(DESIGN).toml --only $(CI_SIGNOFF)

# The ECO revisions' benches on their patched RTL
signoff-ci-eco: $(BUILD)/eco1/src/design.json $(BUILD)/eco2/src/design.json $(BUILD)/eco3/src/design.json
	signoff run signoff/$(DESIGN)_eco1.toml -D build=$(BUILD) --only $(CI_ECO_SIGNOFF) --out $(BUILD)/ci/eco1
	signoff run signoff/$(DESIGN)_eco2.toml -D build=$(BUILD) --only $(CI_ECO_SIGNOFF) --out $(BUILD)/ci/eco2
	signoff run signoff/$(DESIGN)_eco3.toml -D build=$(BUILD) --only $(CI_ECO_SIGNOFF) --out $(BUILD)/ci/eco3
	signoff run signoff/$(DESIGN)_eco4.toml -D build=$(BUILD) --only $(CI_ECO_SIGNOFF) --out $(BUILD)/ci/eco4

ci:
	$(call run_steps,$(BUILD)/ci,$(CI_STEPS))

# WHOLE SIGN-OFF
# Every stage from an empty build folder to GDS, the whole sign-off of that
# layout and the project's own checks on it, then the same for each late
# change on the base, the hand-off views of each revision compared with its
# own sign-off, the second change alone on the base, the derivative and the
# speed grade, and the steps that compare the speed grade with the base.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
#
# The steps run as two chains side by side, each at the pinned THREADS:
# the base with its four revisions, and the derivative with the speed
# grade, which read nothing of the first chain's. The steps that compare
# the grade or the released layouts with the base's build run once both
# have ended. Sign-off runs take one lock (SIGNOFF_LOCK), so that one runs
# at a time and each --record writes runs/signoff.csv alone. With
# SIGNOFF_JOBS=8, a sign-off run and the other chain's layout fill the 15
# cores without oversubscribing them. At 7 threads and SIGNOFF_JOBS=12 the
# steps took 144 minutes one after another for release 1.4, before the
# grade.
SIGNOFF_BASE_STEPS = layout signoff-run scan-sim xprop-sim table-reset-sim hold-area leaf-sinks wd-slack corner-slack check-floorplan \
    check-final clock-tree eco-room handoff handoff-signoff \
    eco1-layout eco1-signoff-run eco1-checks \
    eco2-layout eco2-signoff-run eco2-checks handoff-eco2 handoff-signoff-eco2 \
    eco3-layout eco3-signoff-run eco3-checks handoff-eco3 handoff-signoff-eco3 \
    eco2-base-check crosstalk crosstalk-eco2 crosstalk-eco3 crosstalk-selftest \
    eco4-layout eco4-signoff-run eco4-checks handoff-eco4 handoff-signoff-eco4 \
    crosstalk-eco4 eco4-selftest
F133_JOIN_STEPS = f133-clock-tree-selftest f133-congestion f133-pins f133-pins-selftest
SIGNOFF_SIDE_STEPS = $(S16_STEPS) $(filter-out $(F133_JOIN_STEPS),$(F133_STEPS))
SIGNOFF_JOIN_STEPS = $(F133_JOIN_STEPS)
SIGNOFF_STEPS = $(SIGNOFF_BASE_STEPS) $(SIGNOFF_SIDE_STEPS) $(SIGNOFF_JOIN_STEPS)

# One whole sign-off run at a time, whichever chain or level asks
export SIGNOFF_LOCK ?= $(abspath $(BUILD))/signoff.lock
SIGNOFF_SERIAL = mkdir -p $(dir $(SIGNOFF_LOCK)) && flock $(SIGNOFF_LOCK)

signoff:
	@case "$(BUILD)" in build/?*) ;; *) echo "signoff: BUILD must be a folder under build/"; exit 1;; esac
	@test "$(sort $(SIGNOFF_STEPS))" = "$(sort $(SIGNOFF_BASE_STEPS) $(S16_STEPS) $(F133_STEPS))" \
	    || { echo "signoff: the chains do not hold every step once"; exit 1; }
	@git status --porcelain | grep -v '^??' | sed 's/^/uncommitted: /' || true
	rm -rf $(BUILD)
	@mkdir -p $(BUILD)/steps
	@$(call step_loop,$(BUILD)/steps,$(SIGNOFF_BASE_STEPS)) & \
	    $(call step_loop,$(BUILD)/steps,$(SIGNOFF_SIDE_STEPS)) & \
	    wait
	$(call run_steps,$(BUILD)/steps,$(SIGNOFF_JOIN_STEPS),keep)

# The grade's settings come first, since the final stage's prerequisite
# names the routed stage that a level ends on.
include flow/grade.mk
include flow/backend.mk
include flow/handoff.mk
include flow/eco.mk
include flow/derivative.mk
include flow/crosstalk.mk
include flow/eco4.mk
include flow/eco4_checks.mk

clean-flow:
	rm -rf $(BUILD)

FORCE:
include flow/checks.mk
include flow/eco_checks.mk
include flow/grade_checks.mk
