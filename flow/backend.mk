.PHONY: cts grt route clock-slew final gds layout signoff-run extra-drc strict-antenna clock-picture floorplan-picture

BACKEND_INPUTS = $(LAYOUT_INPUTS) $(LEVEL_INPUTS) tools/pre_cts.tcl tools/post_route.tcl flow/pre_cts.tcl flow/clock_channel.tcl flow/clock_association.tcl \
    flow/corner_parasitics.tcl

# stage_timing STAGE,PARASITICS: both corners of the stage's database, func mode
define stage_timing
	ODB_FILE=$(BUILD)/$(1)/$(DESIGN).odb REPORT_FILE=$@ PARASITICS=$(2) \
	    $(call layout_script,flow/stage_timing.tcl) > $(BUILD)/$(1)/stage_timing.log 2>&1 \
	    || (tail -20 $(BUILD)/$(1)/stage_timing.log; exit 1)
	@grep -E "^(corner|wns|tns|hold)" $@
endef

# CTS
# Clock trees, constraints read again behind them, setup and hold repair.
cts: $(BUILD)/cts/$(DESIGN).odb $(BUILD)/cts/timing.txt

$(BUILD)/stamps/cts: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call hash_inputs,$(BUILD)/stamps/place $(BACKEND_INPUTS) flow/post_cts.tcl,$(LAYOUT_VERSION))

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/stamps/cts
	$(ORFS) do-cts
	$(call export_def,cts,4_cts)

$(BUILD)/stamps/cts_timing: $(BUILD)/cts/$(DESIGN).odb FORCE
	$(call hash_inputs,$(BUILD)/stamps/cts flow/stage_timing.tcl $(CONSTRAINT_FILES),$(LAYOUT_VERSION))

$(BUILD)/cts/timing.txt: $(BUILD)/stamps/cts_timing
	$(call stage_timing,cts,placement)

# GLOBAL ROUTE
# Routing, repair on the global routes and antenna diodes. Ideas are judged
# here, before the long detailed route.
grt: $(BUILD)/grt/$(DESIGN).odb $(BUILD)/grt/timing.txt

$(BUILD)/stamps/grt: $(BUILD)/cts/$(DESIGN).odb FORCE
	$(call hash_inputs,$(BUILD)/stamps/cts $(BACKEND_INPUTS) flow/routing_layers.tcl flow/pre_grt.tcl flow/post_grt.tcl,$(LAYOUT_VERSION))

$(BUILD)/grt/$(DESIGN).odb: $(BUILD)/stamps/grt
	$(ORFS) do-5_1_grt
	$(call export_def,grt,5_1_grt)
	@mkdir -p $(BUILD)/grt
	cp $(ORFS_HOME)/reports/ihp-sg13g2/$(DESIGN)/base/congestion.rpt $(BUILD)/grt/ 2>/dev/null || true
	grep -E "GRT-0096|overflow|Total" $(ORFS_HOME)/logs/ihp-sg13g2/$(DESIGN)/base/5_1_grt.log | tail -8

$(BUILD)/stamps/grt_timing: $(BUILD)/grt/$(DESIGN).odb FORCE
	$(call hash_inputs,$(BUILD)/stamps/grt flow/stage_timing.tcl $(CONSTRAINT_FILES),$(LAYOUT_VERSION))

$(BUILD)/grt/timing.txt: $(BUILD)/stamps/grt_timing
	$(call stage_timing,grt,global_routing)

# DETAILED ROUTE
# Detailed routing with antenna repair, then fill cells.
route: $(BUILD)/route/$(DESIGN).odb

$(BUILD)/stamps/route: $(BUILD)/grt/$(DESIGN).odb FORCE
	$(call hash_inputs,$(BUILD)/stamps/grt $(BACKEND_INPUTS),$(LAYOUT_VERSION))

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/stamps/route
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call export_def,route,5_route)

# DRIVERS SIZED ON THE ROUTED LAYOUT
# The typical corner's clock-pin slew on the routed layout, as sign-off
# bounds it, and the slow corner's loads and slews: each clock buffer over
# the slew bound and each driver over a load or slew limit gets the next
# drive strength, routed as a change to the routed database
# (flow/clock_slew.tcl). A sized cell loads its own driver more, so the
# stage runs twice. A level that sets CROSSTALK_HOLD then mends hold under
# the crosstalk bound on the sized layout (flow/crosstalk_hold.tcl). The
# last layout goes back to the flow as its routed stage.
CLOCK_SLEW_BOUND_PS = 140
CLOCK_SLEW_INPUTS = flow/clock_slew.tcl flow/clock_slew_report.tcl flow/eco_common.tcl flow/corner_parasitics.tcl \
    flow/routing_layers.tcl scripts/crosstalk_nets.py $(CONSTRAINT_FILES) tools/tools.mk \
    $(if $(CROSSTALK_HOLD),flow/crosstalk_hold.tcl flow/extract_spef.tcl flow/export_def.tcl) \
    $(if $(ADVANCE_TRIM),flow/f133_advance_trim.tcl $(SRAM_ADVANCE_TABLE))
CLOCK_SLEW_LAST = $(BUILD)/clock_slew/$(if $(CROSSTALK_HOLD),held,sized).odb
clock-slew: $(BUILD)/clock_slew/$(DESIGN).odb

# clock_slew_report ODB,REPORT
define clock_slew_report
	ODB_FILE=$(1) SDC_FILE=$(CONSTRAINTS)/func.sdc REPORT_FILE=$(2) SLEW_BOUND_PS=$(CLOCK_SLEW_BOUND_PS) \
	    $(call layout_script,flow/clock_slew_report.tcl) > $(basename $(2)).log 2>&1 || (tail -20 $(basename $(2)).log; exit 1)
	@grep "^clock slew" $(basename $(2)).log
endef

# clock_slew_round START,REPORT,OUT,LOG
define clock_slew_round
	START_ODB=$(1) START_SDC=$(ORFS_RESULTS)/5_route.sdc OUT_ODB=$(3) PYTHON=$(PYTHON) \
	    REPORT_FILE=$(2) SLEW_BOUND_PS=$(CLOCK_SLEW_BOUND_PS) \
	    $(call layout_script,flow/clock_slew.tcl) > $(4) 2>&1 || (tail -20 $(4); exit 1)
	@grep -E "^(clock slew: [0-9]|clock slew: WARNING|eco timing)" $(4)
endef

# crosstalk_hold_round START,OUT,LOG
# The cure is timed on sign-off's extraction of the sized layout's DEF, as
# the hand-off SPEF is made (flow/extract_spef.tcl).
define crosstalk_hold_round
	ODB_FILE=$(1) DEF_FILE=$(basename $(1)).def VERILOG_FILE=$(basename $(1)).v \
	    $(call layout_script,flow/export_def.tcl) > $(basename $(3))_def.log 2>&1 || (tail -20 $(basename $(3))_def.log; exit 1)
	for corner in slow_1p08V_125C fast_1p32V_m40C; do mkdir -p $(BUILD)/clock_slew/rules_$$corner; \
	    CORNER=$$corner DEF_FILE=$(basename $(1)).def RULES_DIR=$(BUILD)/clock_slew/rules_$$corner \
	    SPEF_FILE=$(basename $(1))_signoff_$$corner.spef openroad -exit -no_splash -threads $(THREADS) \
	    flow/extract_spef.tcl > $(basename $(3))_spef_$$corner.log 2>&1 \
	    && grep -q "RCX-0443" $(basename $(3))_spef_$$corner.log || { tail -20 $(basename $(3))_spef_$$corner.log; exit 1; }; done
	START_ODB=$(1) START_SDC=$(ORFS_RESULTS)/5_route.sdc OUT_ODB=$(2) \
	    SLOW_SPEF=$(basename $(1))_signoff_slow_1p08V_125C.spef FAST_SPEF=$(basename $(1))_signoff_fast_1p32V_m40C.spef \
	    CROSSTALK_HOLD_MARGIN_NS=$(CROSSTALK_HOLD_MARGIN_NS) CROSSTALK_HOLD_REACH_UM=$(CROSSTALK_HOLD_REACH_UM) \
	    $(call layout_script,flow/crosstalk_hold.tcl) > $(3) 2>&1 || (tail -20 $(3); exit 1)
	@grep -E "^(crosstalk hold|eco timing)" $(3)
endef

# advance_trim START,OUT: a level with an SRAM advance table trims the
# pins that routing left too early, timed on sign-off's extractor
define advance_trim
	ODB_FILE=$(1) DEF_FILE=$(basename $(1)).def VERILOG_FILE=$(basename $(1)).v \
	    $(call layout_script,flow/export_def.tcl) > $(basename $(2))_def.log 2>&1 || (tail -20 $(basename $(2))_def.log; exit 1)
	mkdir -p $(BUILD)/clock_slew/rules_trim
	CORNER=slow_1p08V_125C DEF_FILE=$(basename $(1)).def RULES_DIR=$(BUILD)/clock_slew/rules_trim \
	    SPEF_FILE=$(basename $(1))_trim_slow.spef openroad -exit -no_splash -threads $(THREADS) \
	    flow/extract_spef.tcl > $(basename $(2))_spef.log 2>&1 && grep -q "RCX-0443" $(basename $(2))_spef.log \
	    || { tail -20 $(basename $(2))_spef.log; exit 1; }
	START_ODB=$(1) START_SDC=$(ORFS_RESULTS)/5_route.sdc SLOW_SPEF=$(basename $(1))_trim_slow.spef OUT_ODB=$(2) \
	    TRIM_NS=$(ADVANCE_TRIM_NS) $(call layout_script,flow/f133_advance_trim.tcl) > $(basename $(2)).log 2>&1 \
	    || (tail -20 $(basename $(2)).log; exit 1)
	@grep -E "^(advance trim|eco timing)" $(basename $(2)).log
endef

$(BUILD)/stamps/clock_slew: $(BUILD)/route/$(DESIGN).odb FORCE
	$(call hash_inputs,$(BUILD)/stamps/route $(CLOCK_SLEW_INPUTS),$(LAYOUT_VERSION) $(CLOCK_SLEW_BOUND_PS)$(if $(CROSSTALK_SIZING), crosstalk $(CROSSTALK_MIN_FF) $(CROSSTALK_FF_PER_SIZE) $(CROSSTALK_BUFFER_REACH_UM) $(CROSSTALK_BUFFER_FAR_UM))$(if $(CROSSTALK_SIZE_FALLBACK), larger size)$(if $(CROSSTALK_HOLD), hold $(CROSSTALK_HOLD_MARGIN_NS) $(CROSSTALK_HOLD_REACH_UM))$(if $(ADVANCE_TRIM), trim $(ADVANCE_TRIM_NS)))

$(BUILD)/clock_slew/$(DESIGN).odb: $(BUILD)/stamps/clock_slew
	@mkdir -p $(BUILD)/clock_slew
	$(call clock_slew_report,$(BUILD)/route/$(DESIGN).odb,$(BUILD)/clock_slew/before.txt)
	$(call clock_slew_round,$(BUILD)/route/$(DESIGN).odb,$(BUILD)/clock_slew/before.txt,$(BUILD)/clock_slew/round1.odb,$(BUILD)/clock_slew/round1.log)
	$(call clock_slew_report,$(BUILD)/clock_slew/round1.odb,$(BUILD)/clock_slew/between.txt)
	$(call clock_slew_round,$(BUILD)/clock_slew/round1.odb,$(BUILD)/clock_slew/between.txt,$(BUILD)/clock_slew/sized.odb,$(BUILD)/clock_slew/round2.log)
	$(if $(ADVANCE_TRIM),$(call advance_trim,$(BUILD)/clock_slew/sized.odb,$(BUILD)/clock_slew/trimmed.odb))
	$(if $(CROSSTALK_HOLD),$(call crosstalk_hold_round,$(BUILD)/clock_slew/$(if $(ADVANCE_TRIM),trimmed,sized).odb,$(CLOCK_SLEW_LAST),$(BUILD)/clock_slew/hold.log))
	$(call clock_slew_report,$(CLOCK_SLEW_LAST),$(BUILD)/clock_slew/after.txt)
	cp $(CLOCK_SLEW_LAST) $(ORFS_RESULTS)/5_route.odb
	mv $(CLOCK_SLEW_LAST) $@

# FINAL
# Final database, DEF and netlist, and the flow's report on extracted wires.
final: $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/power_sources.toml $(BUILD)/final/timing.txt

# A level with its own sizing rounds after this stage names their result
# as ROUTED_STAGE.
ROUTED_STAGE ?= clock_slew

$(BUILD)/stamps/final: $(BUILD)/$(ROUTED_STAGE)/$(DESIGN).odb FORCE
	$(call hash_inputs,$(BUILD)/stamps/$(ROUTED_STAGE) $(BACKEND_INPUTS),$(LAYOUT_VERSION))

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/stamps/final
	$(ORFS) do-finish
	@mkdir -p $(BUILD)/final
	cp $(ORFS_RESULTS)/6_final.def $(BUILD)/final/$(DESIGN).def
	cp $(ORFS_RESULTS)/6_final.v $(BUILD)/final/$(DESIGN).v
	cp $(ORFS_RESULTS)/6_final.sdc $(BUILD)/final/$(DESIGN).sdc
	cp $(ORFS_RESULTS)/6_final.odb $@

# IR-drop feed points of the final outline and grid. The sign-off
# configuration includes the committed copy, so the stage fails until a
# changed copy is committed.
POWER_SOURCES = signoff/$(DESIGN).power_sources.toml

$(BUILD)/final/power_sources.toml: $(BUILD)/final/$(DESIGN).odb scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def $(BUILD)/final/$(DESIGN).def --out $@.new
	cp $@.new $(POWER_SOURCES)
	@if ! git show HEAD:$(POWER_SOURCES) 2>/dev/null | cmp -s - $(POWER_SOURCES); then \
	    git diff --stat HEAD -- $(POWER_SOURCES); \
	    echo "$(POWER_SOURCES) differs from the committed copy: commit the new one"; exit 1; fi
	mv $@.new $@

$(BUILD)/stamps/final_timing: $(BUILD)/final/$(DESIGN).odb FORCE
	$(call hash_inputs,$(BUILD)/stamps/final flow/stage_timing.tcl flow/corner_parasitics.tcl $(CONSTRAINT_FILES),$(LAYOUT_VERSION))

$(BUILD)/final/timing.txt: $(BUILD)/stamps/final_timing
	$(call stage_timing,final,extracted)

# GDS
# The flow's merge of the final DEF with the cell and SRAM layouts.
gds: $(BUILD)/final/$(DESIGN).gds

$(BUILD)/stamps/gds: $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/power_sources.toml FORCE
	$(call hash_inputs,$(BUILD)/stamps/final,)

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/stamps/gds
	$(ORFS) do-gds > $(BUILD)/final/gds.log 2>&1 || (tail -20 $(BUILD)/final/gds.log; exit 1)
	cp $(ORFS_RESULTS)/6_final.gds $@

# ALL STAGES
layout: place cts grt final gds $(BUILD)/final/$(DESIGN).png $(BUILD)/final/spares.png \
    $(BUILD)/place/$(DESIGN)_floorplan.png

# PICTURE OF THE SPARE GROUPS
$(BUILD)/final/spares.png: $(BUILD)/stamps/final scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --def $(BUILD)/final/$(DESIGN).def --lef $(CHECK_LEFS) --cells 'spare_*' \
	    --margin 20 --out $(BUILD)/final/spares.svg > $(BUILD)/final/spares.log
	convert $(BUILD)/final/spares.svg $@

# PICTURE OF THE ROUTED LAYOUT
$(BUILD)/final/$(DESIGN).png: $(BUILD)/stamps/final flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/final/$(DESIGN).def IMAGE_FILE=$@ \
	    openroad -exit -no_splash -threads $(THREADS) flow/route_picture.tcl > $(BUILD)/final/picture.log 2>&1

# PICTURE OF THE CLOCK WIRES
clock-picture: $(BUILD)/final/$(DESIGN)_clock.png

$(BUILD)/final/$(DESIGN)_clock.png: $(BUILD)/stamps/final flow/clock_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/final/$(DESIGN).def IMAGE_FILE=$@ \
	    openroad -exit -no_splash -threads $(THREADS) flow/clock_picture.tcl > $(BUILD)/final/clock_picture.log 2>&1

# SIGN-OFF
# The whole sign-off of this build's layout, reported in the build's own
# folder: signoff-run SIGNOFF_ARGS=--record writes runs/signoff.csv.
SIGNOFF_ARGS ?=
# Sign-off's own parallel jobs, which change no result; the layout's
# THREADS stay pinned.
SIGNOFF_JOBS ?= $(THREADS)

signoff-run: $(BUILD)/final/$(DESIGN).gds
	$(SIGNOFF_SERIAL) signoff run signoff/$(DESIGN).toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff $(SIGNOFF_ARGS) \
	    > $(BUILD)/signoff.log 2>&1; status=$$?; tail -40 $(BUILD)/signoff.log; exit $$status

# KIT'S EXTRA DRC RULES
# The kit's sg13g2_maximal deck, which the sign-off leaves out over 10,000
# cells, on a final GDS, outside CI. It fails on any marker and prints the
# count of each rule.
KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
EXTRA_DRC_GDS ?= $(BUILD)/final/$(DESIGN).gds
EXTRA_DRC_DIR ?= $(BUILD)/extra_drc

extra-drc:
	@test -f $(EXTRA_DRC_GDS) || { echo "extra-drc: no GDS $(EXTRA_DRC_GDS)"; exit 1; }
	@mkdir -p $(EXTRA_DRC_DIR)
	cd $(EXTRA_DRC_DIR) && klayout -b -r $(KIT_DRC)/rule_decks/sg13g2_maximal.drc \
	    -rd input=$(abspath $(EXTRA_DRC_GDS)) -rd topcell=$(DESIGN) -rd report=$(abspath $(EXTRA_DRC_DIR))/maximal.lyrdb \
	    -rd run_mode=deep -rd threads=$(THREADS) -rd log=$(abspath $(EXTRA_DRC_DIR))/maximal.log \
	    > $(abspath $(EXTRA_DRC_DIR))/klayout.log 2>&1 || { tail -20 $(abspath $(EXTRA_DRC_DIR))/klayout.log; exit 1; }
	$(PYTHON) scripts/drc_markers.py $(EXTRA_DRC_DIR)/maximal.lyrdb

# KIT'S ANTENNA DECK, STRICTER COPY
# The kit's antenna deck counts a driver that only a higher metal joins as a
# protection diode, so it passes nets that a hardened block's edge or a long
# upper-metal route leaves unprotected. The stricter copy, made at run time
# in the report folder and never committed, counts only a diffusion area
# over 0.16 um2 on the net itself as a diode. It runs on a final GDS,
# outside CI, and fails on any marker with the count of each rule.
STRICT_ANTENNA_GDS ?= $(BUILD)/final/$(DESIGN).gds
STRICT_ANTENNA_DIR ?= $(BUILD)/strict_antenna
STRICT_ANTENNA_THREADS ?= 2

strict-antenna:
	@test -f $(STRICT_ANTENNA_GDS) || { echo "strict-antenna: no GDS $(STRICT_ANTENNA_GDS)"; exit 1; }
	@mkdir -p $(STRICT_ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC)/rule_decks'|" $(KIT_DRC)/rule_decks/antenna.drc \
	    > $(STRICT_ANTENNA_DIR)/strict_antenna.drc
	@for pattern in '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area' "script_dir = '$(KIT_DRC)/rule_decks'"; do \
	    grep -qF "$$pattern" $(STRICT_ANTENNA_DIR)/strict_antenna.drc \
	        || { echo "strict-antenna: the kit's deck no longer takes the change to: $$pattern"; exit 1; }; done
	cd $(STRICT_ANTENNA_DIR) && klayout -b -r strict_antenna.drc \
	    -rd input=$(abspath $(STRICT_ANTENNA_GDS)) -rd topcell=$(DESIGN) -rd report=$(abspath $(STRICT_ANTENNA_DIR))/antenna.lyrdb \
	    -rd run_mode=deep -rd threads=$(STRICT_ANTENNA_THREADS) \
	    > $(abspath $(STRICT_ANTENNA_DIR))/klayout.log 2>&1 || { tail -20 $(abspath $(STRICT_ANTENNA_DIR))/klayout.log; exit 1; }
	$(PYTHON) scripts/drc_markers.py $(STRICT_ANTENNA_DIR)/antenna.lyrdb

# PICTURE OF THE FLOORPLAN
# Macros, sort channel, pins and the placed cells by unit, with the data
# flow between the units' centroids.
floorplan-picture: $(BUILD)/place/$(DESIGN)_floorplan.png

$(BUILD)/place/$(DESIGN)_floorplan.png: $(BUILD)/stamps/place scripts/floorplan_picture.py
	$(PYTHON) scripts/floorplan_picture.py --def $(BUILD)/place/$(DESIGN).def --lef $(CHECK_LEFS) \
	    --title "$(DESIGN), placed" --out $(BUILD)/place/$(DESIGN)_floorplan.svg
	convert $(BUILD)/place/$(DESIGN)_floorplan.svg $@
