# LATE CHANGES
# Each revision is the frozen RTL and bench with its patches applied to a
# copy, resynthesized as the reference for equivalence, and a script on the
# routed database of the revision before it. eco2 is the delivered ECO
# revision and carries both changes. eco2_base applies the second change
# alone to the base, as it must if its approval comes first.
.PHONY: eco-sources eco1 eco2 eco2-base eco-signoff-run

ECO_PATCHES_eco1 = eco/eco1_saturation.patch
ECO_PATCHES_eco2 = eco/eco1_saturation.patch eco/eco2_unmatched.patch
ECO_PATCHES_eco2_base = eco/eco2_unmatched.patch

ECO_SCRIPT_eco1 = flow/eco1_saturation.tcl
ECO_SCRIPT_eco2 = flow/eco2_unmatched.tcl
ECO_SCRIPT_eco2_base = flow/eco2_unmatched.tcl

# Names of each change's cells, for its picture
ECO_CELLS_eco1 = 'eco1_*'
ECO_CELLS_eco2 = 'u_unmatched_count.*' 'eco2_*'
ECO_CELLS_eco2_base = $(ECO_CELLS_eco2)

# The start database and the stamp that stands for its contents
ECO_START_eco1 = final
ECO_START_eco2 = eco1/final
ECO_START_eco2_base = final
ECO_START_STAMP_eco1 = $(BUILD)/stamps/final
ECO_START_STAMP_eco2 = $(BUILD)/stamps/eco1_final
ECO_START_STAMP_eco2_base = $(BUILD)/stamps/final

ECO_INPUTS = flow/eco_common.tcl flow/routing_layers.tcl tools/tools.mk

# The second change's added logic, synthesized alone from the patched
# unmatched count and the trailer bits around it, and built in by the script
ECO_LOGIC_eco2 = eco2_patch
ECO_LOGIC_eco2_base = eco2_patch

# eco_revision NAME
define eco_revision

# SOURCES
$(BUILD)/stamps/$(1)_src: FORCE
	$$(call hash_inputs,design.json $$(RTL_FILES) $$(wildcard tb/*) $(ECO_PATCHES_$(1)) scripts/eco_sources.py,)

$(BUILD)/$(1)/src/design.json: $(BUILD)/stamps/$(1)_src
	$(PYTHON) scripts/eco_sources.py --out $(BUILD)/$(1)/src $(ECO_PATCHES_$(1))

# SYNTHESIS OF THE PATCHED RTL
$(BUILD)/stamps/$(1)_synth: $(BUILD)/$(1)/src/design.json FORCE
	$$(call hash_inputs,$(BUILD)/stamps/$(1)_src tools/synth.tcl tools/tools.mk $$(wildcard flow/constraints/*.sdc),$$(SYNTH_VERSION))

$(BUILD)/$(1)/synth/$(DESIGN).v: $(BUILD)/stamps/$(1)_synth
	@mkdir -p $(BUILD)/$(1)/synth
	$$(call synthesize,$(BUILD)/$(1)/src/design.json,$(BUILD)/$(1)/synth) > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	    || (tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1)
	@cat $(BUILD)/$(1)/synth/area.txt

# ADDED LOGIC
ifneq ($(ECO_LOGIC_$(1)),)
$(BUILD)/$(1)/logic/$(ECO_LOGIC_$(1)).tcl: $(BUILD)/$(1)/src/design.json flow/$(ECO_LOGIC_$(1)).sv tools/synth_module.tcl scripts/eco_netlist.py
	@mkdir -p $(BUILD)/$(1)/logic
	$$(call synthesize_module,$(ECO_LOGIC_$(1)),$(BUILD)/$(1)/logic/$(ECO_LOGIC_$(1)).v,flow/$(ECO_LOGIC_$(1)).sv $(BUILD)/$(1)/src/rtl/unmatched_count.sv) \
	    > $(BUILD)/$(1)/logic/synth.log 2>&1 || (tail -20 $(BUILD)/$(1)/logic/synth.log; exit 1)
	$(PYTHON) scripts/eco_netlist.py --netlist $(BUILD)/$(1)/logic/$(ECO_LOGIC_$(1)).v --module $(ECO_LOGIC_$(1)) --out $$@

$(BUILD)/stamps/$(1)_eco: $(BUILD)/$(1)/logic/$(ECO_LOGIC_$(1)).tcl
ECO_LOGIC_TCL_$(1) = $(BUILD)/$(1)/logic/$(ECO_LOGIC_$(1)).tcl
endif

# CHANGE ON THE ROUTED DATABASE
# The script writes the routed and filled database as the flow's routed
# stage of a variant of its own, whose final stage and GDS the flow makes.
$(BUILD)/stamps/$(1)_eco: $(BUILD)/$(ECO_START_$(1))/$(DESIGN).odb FORCE
	$$(call hash_inputs,$(ECO_START_STAMP_$(1)) $(ECO_INPUTS) $(ECO_SCRIPT_$(1)) $$(ECO_LOGIC_TCL_$(1)),$$(LAYOUT_VERSION))

$(ORFS_HOME)/results/ihp-sg13g2/$(DESIGN)/$(1)/5_route.odb: $(BUILD)/stamps/$(1)_eco
	@mkdir -p $$(dir $$@) $(BUILD)/$(1)/eco
	cp $(BUILD)/$(ECO_START_$(1))/$(DESIGN).sdc $$(dir $$@)5_route.sdc
	START_ODB=$(BUILD)/$(ECO_START_$(1))/$(DESIGN).odb START_SDC=$(BUILD)/$(ECO_START_$(1))/$(DESIGN).sdc \
	    PATCH_TCL=$$(ECO_LOGIC_TCL_$(1)) OUT_ODB=$$@ $$(call layout_script,$(ECO_SCRIPT_$(1))) > $(BUILD)/$(1)/eco/eco.log 2>&1 \
	    || (tail -20 $(BUILD)/$(1)/eco/eco.log; exit 1)
	@grep -E "^eco" $(BUILD)/$(1)/eco/eco.log

# FINAL STAGE AND GDS
$(BUILD)/stamps/$(1)_final: $(ORFS_HOME)/results/ihp-sg13g2/$(DESIGN)/$(1)/5_route.odb FORCE
	$$(call hash_inputs,$(BUILD)/stamps/$(1)_eco $$(BACKEND_INPUTS),$$(LAYOUT_VERSION))

$(BUILD)/$(1)/final/$(DESIGN).odb: $(BUILD)/stamps/$(1)_final
	$$(ORFS) FLOW_VARIANT=$(1) do-finish > $(BUILD)/$(1)/eco/final.log 2>&1 || (tail -20 $(BUILD)/$(1)/eco/final.log; exit 1)
	@mkdir -p $(BUILD)/$(1)/final
	cd $(ORFS_HOME)/results/ihp-sg13g2/$(DESIGN)/$(1) && cp 6_final.def $(CURDIR)/$(BUILD)/$(1)/final/$(DESIGN).def \
	    && cp 6_final.v $(CURDIR)/$(BUILD)/$(1)/final/$(DESIGN).v && cp 6_final.sdc $(CURDIR)/$(BUILD)/$(1)/final/$(DESIGN).sdc \
	    && cp 6_final.odb $(CURDIR)/$$@

$(BUILD)/$(1)/final/$(DESIGN).gds: $(BUILD)/$(1)/final/$(DESIGN).odb
	$$(ORFS) FLOW_VARIANT=$(1) do-gds > $(BUILD)/$(1)/eco/gds.log 2>&1 || (tail -20 $(BUILD)/$(1)/eco/gds.log; exit 1)
	cp $(ORFS_HOME)/results/ihp-sg13g2/$(DESIGN)/$(1)/6_final.gds $$@

$(BUILD)/$(1)/final/timing.txt: $(BUILD)/$(1)/final/$(DESIGN).odb flow/stage_timing.tcl
	ODB_FILE=$(BUILD)/$(1)/final/$(DESIGN).odb REPORT_FILE=$$@ PARASITICS=extracted \
	    $$(call layout_script,flow/stage_timing.tcl) > $(BUILD)/$(1)/final/stage_timing.log 2>&1 \
	    || (tail -20 $(BUILD)/$(1)/final/stage_timing.log; exit 1)
	@grep -E "^(corner|wns|tns|hold)" $$@

$(BUILD)/$(1)/final/$(DESIGN).png: $(BUILD)/$(1)/final/$(DESIGN).odb flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/$(1)/final/$(DESIGN).def IMAGE_FILE=$$@ \
	    openroad -exit -no_splash -threads $(THREADS) flow/route_picture.tcl > $(BUILD)/$(1)/final/picture.log 2>&1

# The change's cells in a window of the final layout
$(BUILD)/$(1)/final/eco_cells.png: $(BUILD)/$(1)/final/$(DESIGN).odb scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --def $(BUILD)/$(1)/final/$(DESIGN).def --lef $(CHECK_LEFS) \
	    --cells $(ECO_CELLS_$(1)) --out $(BUILD)/$(1)/final/eco_cells.svg
	convert $(BUILD)/$(1)/final/eco_cells.svg $$@

$(1)-layout: $(BUILD)/$(1)/final/eco_cells.png $(BUILD)/$(1)/synth/$(DESIGN).v $(BUILD)/$(1)/final/$(DESIGN).gds \
    $(BUILD)/$(1)/final/timing.txt $(BUILD)/$(1)/final/$(DESIGN).png
endef

$(foreach revision,eco1 eco2 eco2_base,$(eval $(call eco_revision,$(revision))))

eco-sources: $(BUILD)/eco1/src/design.json $(BUILD)/eco2/src/design.json $(BUILD)/eco2_base/src/design.json

# SIGN-OFF OF THE ECO REVISIONS
# Each revision's own configuration, reported in its own folder.
ECO_SIGNOFF_eco1 = signoff/$(DESIGN)_eco1.toml
ECO_SIGNOFF_eco2 = signoff/$(DESIGN)_eco2.toml
.PHONY: eco1-signoff-run eco2-signoff-run eco1-checks eco2-checks eco2-base-check

eco1-signoff-run eco2-signoff-run: %-signoff-run: %-layout
	signoff run $(ECO_SIGNOFF_$*) -D build=$(BUILD) -j $(THREADS) --out $(BUILD)/$*/signoff $(SIGNOFF_ARGS) \
	    > $(BUILD)/$*/signoff.log 2>&1; status=$$?; tail -40 $(BUILD)/$*/signoff.log; exit $$status

# OWN CHECKS OF THE ECO REVISIONS
# The moves against the start database, the scan shift through every chain,
# the four-state simulation of the patched RTL and its netlist, the hold
# buffer area and the write data slack, each on the revision's own files.
ECO_CHECK_MAKE = $(MAKE) --no-print-directory CHECK_BUILD=$(BUILD)/$* CHECKS=$(BUILD)/$*/checks \
    DESIGN_JSON=$(BUILD)/$*/src/design.json

eco1-checks eco2-checks: %-checks: %-layout
	$(MAKE) --no-print-directory eco-moves ECO_START_DB=$(BUILD)/$(ECO_START_$*)/$(DESIGN).odb \
	    ECO_DB=$(BUILD)/$*/final/$(DESIGN).odb ECO_CHECKS=$(BUILD)/$*/checks/eco
	$(ECO_CHECK_MAKE) scan-sim xprop-sim hold-area wd-slack
	$(call eco_path_slack,$*,$(BUILD)/$(ECO_START_$*),$(ECO_START_SIGNOFF_$*),start)
	$(call eco_path_slack,$*,$(BUILD)/$*/final,$(BUILD)/$*/signoff,$*)

# SLACK OF THE CHANGED PATHS
# Worst setup and hold into the registers whose logic a change touches, on
# the start layout and on the change's, each with its own sign-off SPEF.
ECO_START_SIGNOFF_eco1 = $(BUILD)/signoff
ECO_START_SIGNOFF_eco2 = $(BUILD)/eco1/signoff
ECO_PATHS_eco1 = edge 5 charge=u_state.s5_charge*/D;write data=u_state.write_data*/D
ECO_PATHS_eco2 = trailer bits=$(foreach bit,21 22 23 24 25 26 27 28,u_result.stage_data\[$(bit)\]*/D);state update edge 4=u_state.s4_update*/D

# eco_path_slack REVISION,FINAL FOLDER,SIGN-OFF FOLDER,LABEL
define eco_path_slack
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    CORNER=$$corner MODE=func ENDPOINTS='$(ECO_PATHS_$(1))$(if $(filter $(4),eco2),;unmatched count=u_unmatched_count.*/D)' \
	    ODB_FILE=$(2)/$(DESIGN).odb SPEF_FILE=$(3)/parasitics/$$corner.spef \
	    $(call layout_script,scripts/path_slack.tcl) > $(BUILD)/$(1)/checks/path_slack_$(4)_$$corner.log 2>&1; status=$$?; \
	    grep "^path slack" $(BUILD)/$(1)/checks/path_slack_$(4)_$$corner.log | sed 's/^/$(4) /'; \
	    test $$status -eq 0 || exit 1; done
endef

# The second change alone on the base, through layout, equivalence, the
# frozen items and timing, as its approval may come first
eco2-base-check: eco2_base-layout
	$(MAKE) --no-print-directory eco-moves ECO_START_DB=$(BUILD)/final/$(DESIGN).odb \
	    ECO_DB=$(BUILD)/eco2_base/final/$(DESIGN).odb ECO_CHECKS=$(BUILD)/eco2_base/checks/eco
	signoff run $(ECO_SIGNOFF_eco2) -D build=$(BUILD) -D revision=eco2_base -D start=final \
	    --only design,bench,equiv,rtl,frozen,placement,power,goals,slack,clocks,electrical -j $(THREADS) --out $(BUILD)/eco2_base/signoff \
	    > $(BUILD)/eco2_base/signoff.log 2>&1; status=$$?; tail -20 $(BUILD)/eco2_base/signoff.log; exit $$status

# HAND-OFF VIEWS OF THE ECO REVISION
.PHONY: handoff-eco2
handoff-eco2: eco2-layout
	$(MAKE) --no-print-directory handoff HANDOFF_REVISION=eco2 FINAL_STAGE=$(BUILD)/eco2/final/$(DESIGN) \
	    HANDOFF_SYNTH=$(BUILD)/eco2/synth/$(DESIGN).v

# The ECO revision's hand-off reports against its own sign-off, which must
# have run (eco2-signoff-run)
.PHONY: handoff-signoff-eco2
handoff-signoff-eco2: handoff-eco2
	$(MAKE) --no-print-directory handoff-signoff HANDOFF_REVISION=eco2 FINAL_STAGE=$(BUILD)/eco2/final/$(DESIGN) \
	    HANDOFF_SYNTH=$(BUILD)/eco2/synth/$(DESIGN).v
