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
ECO_PATCHES_eco3 = eco/eco1_saturation.patch eco/eco2_unmatched.patch eco/eco3_track_flag.patch

ECO_SCRIPT_eco1 = flow/eco1_saturation.tcl
ECO_SCRIPT_eco2 = flow/eco2_unmatched.tcl
ECO_SCRIPT_eco2_base = flow/eco2_unmatched.tcl
ECO_SCRIPT_eco3 = flow/eco3_track_flag.tcl

# Names of each change's cells, for its picture
ECO_CELLS_eco1 = 'eco1_*'
ECO_CELLS_eco2 = 'u_unmatched_count.*' 'eco2_*'
ECO_CELLS_eco2_base = $(ECO_CELLS_eco2)

# The start database and the stamp that stands for its contents
ECO_START_eco1 = final
ECO_START_eco2 = eco1/final
ECO_START_eco2_base = final
ECO_START_eco3 = eco2/final
ECO_START_STAMP_eco1 = $(BUILD)/stamps/final
ECO_START_STAMP_eco2 = $(BUILD)/stamps/eco1_final
ECO_START_STAMP_eco2_base = $(BUILD)/stamps/final
ECO_START_STAMP_eco3 = $(BUILD)/stamps/eco2_final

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
	$$(call hash_inputs,$(BUILD)/stamps/$(1)_src tools/synth.tcl tools/tools.mk $$(CONSTRAINT_FILES),$$(SYNTH_VERSION))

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
# A metal-only change has a rule of its own (below).
ifeq ($(ECO_METAL_$(1)),)
$(BUILD)/stamps/$(1)_eco: $(BUILD)/$(ECO_START_$(1))/$(DESIGN).odb FORCE
	$$(call hash_inputs,$(ECO_START_STAMP_$(1)) $(ECO_INPUTS) $(ECO_SCRIPT_$(1)) $$(ECO_LOGIC_TCL_$(1)),$$(LAYOUT_VERSION))

$(ORFS_HOME)/results/ihp-sg13g2/$(DESIGN)/$(1)/5_route.odb: $(BUILD)/stamps/$(1)_eco
	@mkdir -p $$(dir $$@) $(BUILD)/$(1)/eco
	cp $(BUILD)/$(ECO_START_$(1))/$(DESIGN).sdc $$(dir $$@)5_route.sdc
	START_ODB=$(BUILD)/$(ECO_START_$(1))/$(DESIGN).odb START_SDC=$(BUILD)/$(ECO_START_$(1))/$(DESIGN).sdc \
	    PATCH_TCL=$$(ECO_LOGIC_TCL_$(1)) OUT_ODB=$$@ $$(call layout_script,$(ECO_SCRIPT_$(1))) > $(BUILD)/$(1)/eco/eco.log 2>&1 \
	    || (tail -20 $(BUILD)/$(1)/eco/eco.log; exit 1)
	@grep -E "^eco" $(BUILD)/$(1)/eco/eco.log
endif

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
	    --cells $$(ECO_CELLS_$(1)) --out $(BUILD)/$(1)/final/eco_cells.svg
	convert $(BUILD)/$(1)/final/eco_cells.svg $$@

$(1)-layout: $(BUILD)/$(1)/final/eco_cells.png $(BUILD)/$(1)/synth/$(DESIGN).v $(BUILD)/$(1)/final/$(DESIGN).gds \
    $(BUILD)/$(1)/final/timing.txt $(BUILD)/$(1)/final/$(DESIGN).png
endef

ECO_METAL_eco3 = 1
ECO_CELLS_eco3 = $(shell cat $(BUILD)/eco3/eco/used_spares.txt 2>/dev/null)
$(foreach revision,eco1 eco2 eco2_base eco3,$(eval $(call eco_revision,$(revision))))

eco-sources: $(BUILD)/eco1/src/design.json $(BUILD)/eco2/src/design.json $(BUILD)/eco2_base/src/design.json \
    $(BUILD)/eco3/src/design.json

# SIGN-OFF OF THE ECO REVISIONS
# Each revision's own configuration, reported in its own folder.
ECO_SIGNOFF_eco1 = signoff/$(DESIGN)_eco1.toml
ECO_SIGNOFF_eco2 = signoff/$(DESIGN)_eco2.toml
ECO_SIGNOFF_eco3 = signoff/$(DESIGN)_eco3.toml
.PHONY: eco1-signoff-run eco2-signoff-run eco3-signoff-run eco1-checks eco2-checks eco3-checks eco2-base-check

eco1-signoff-run eco2-signoff-run eco3-signoff-run: %-signoff-run: %-layout
	$(SIGNOFF_SERIAL) signoff run $(ECO_SIGNOFF_$*) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(BUILD)/$*/signoff $(SIGNOFF_ARGS) \
	    > $(BUILD)/$*/signoff.log 2>&1; status=$$?; tail -40 $(BUILD)/$*/signoff.log; exit $$status

# OWN CHECKS OF THE ECO REVISIONS
# The moves against the start database, the scan shift through every chain,
# the four-state simulation of the patched RTL and its netlist, the hold
# buffer area and the write data slack, each on the revision's own files.
ECO_CHECK_MAKE = $(MAKE) --no-print-directory CHECK_BUILD=$(BUILD)/$* CHECKS=$(BUILD)/$*/checks \
    DESIGN_JSON=$(BUILD)/$*/src/design.json

eco1-checks eco2-checks eco3-checks: %-checks: %-layout
	$(MAKE) --no-print-directory eco-moves ECO_START_DB=$(BUILD)/$(ECO_START_$*)/$(DESIGN).odb \
	    ECO_DB=$(BUILD)/$*/final/$(DESIGN).odb ECO_CHECKS=$(BUILD)/$*/checks/eco
	$(ECO_CHECK_MAKE) scan-sim xprop-sim hold-area wd-slack
	$(call eco_path_slack,$*,$(BUILD)/$(ECO_START_$*),$(ECO_START_SIGNOFF_$*),start)
	$(call eco_path_slack,$*,$(BUILD)/$*/final,$(BUILD)/$*/signoff,$*)
	$(if $(filter eco3,$*),$(MAKE) --no-print-directory eco-wires-selftest)

# SLACK OF THE CHANGED PATHS
# Worst setup and hold into the registers whose logic a change touches, on
# the start layout and on the change's, each with its own sign-off SPEF.
ECO_START_SIGNOFF_eco1 = $(BUILD)/signoff
ECO_START_SIGNOFF_eco2 = $(BUILD)/eco1/signoff
ECO_START_SIGNOFF_eco3 = $(BUILD)/eco2/signoff
ECO_PATHS_eco1 = edge 5 charge=u_state.s5_charge*/D;write data=u_state.write_data*/D
ECO_PATHS_eco3 = track flag=u_result.stage_data\[17\]*/D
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
	$(SIGNOFF_SERIAL) signoff run $(ECO_SIGNOFF_eco2) -D build=$(BUILD) -D revision=eco2_base -D start=final \
	    --only design,bench,equiv,rtl,frozen,placement,power,goals,slack,clocks,electrical -j $(SIGNOFF_JOBS) --out $(BUILD)/eco2_base/signoff \
	    > $(BUILD)/eco2_base/signoff.log 2>&1; status=$$?; tail -20 $(BUILD)/eco2_base/signoff.log; exit $$status

# HAND-OFF VIEWS OF THE ECO REVISIONS
.PHONY: handoff-eco2 handoff-eco3 handoff-signoff-eco3
handoff-eco3: eco3-layout
	$(MAKE) --no-print-directory handoff HANDOFF_REVISION=eco3 FINAL_STAGE=$(BUILD)/eco3/final/$(DESIGN) \
	    HANDOFF_SYNTH=$(BUILD)/eco3/synth/$(DESIGN).v

handoff-signoff-eco3: handoff-eco3
	$(MAKE) --no-print-directory handoff-signoff HANDOFF_REVISION=eco3 FINAL_STAGE=$(BUILD)/eco3/final/$(DESIGN) \
	    HANDOFF_SYNTH=$(BUILD)/eco3/synth/$(DESIGN).v

handoff-eco2: eco2-layout
	$(MAKE) --no-print-directory handoff HANDOFF_REVISION=eco2 FINAL_STAGE=$(BUILD)/eco2/final/$(DESIGN) \
	    HANDOFF_SYNTH=$(BUILD)/eco2/synth/$(DESIGN).v

# The ECO revision's hand-off reports against its own sign-off, which must
# have run (eco2-signoff-run)
.PHONY: handoff-signoff-eco2
handoff-signoff-eco2: handoff-eco2
	$(MAKE) --no-print-directory handoff-signoff HANDOFF_REVISION=eco2 FINAL_STAGE=$(BUILD)/eco2/final/$(DESIGN) \
	    HANDOFF_SYNTH=$(BUILD)/eco2/synth/$(DESIGN).v

# THIRD CHANGE, SPARES AND METAL ONLY
# The cone is synthesized from the spare types alone and mapped onto free
# spares of the ECO revision. Only its connections change: stubs of pins
# that leave a net are cut, and the new branches are routed on Metal2 and
# Metal3 in a window where every other net is held as special wiring, then
# spliced into the start DEF. The result is read back as the flow's routed
# stage of the eco3 variant.
# The cone takes only the types that the channel groups hold (NAND2, NOR2,
# an inverter and the buffers that carry the gathered flags), so that no
# gate of a group's share of the OR falls on a type that only groups
# outside the channel have (run 16).
SPARE_TYPES = sg13g2_inv_1,sg13g2_nand2_1,sg13g2_nor2_1,sg13g2_buf_8
ECO3_DIR = $(BUILD)/eco3/eco
ECO3_RESULTS = $(ORFS_HOME)/results/ihp-sg13g2/$(DESIGN)/eco3
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
ECO_ROUTE_ENV = TECH_LEF=$(PLATFORM_LEF)/sg13g2_tech.lef SC_LEF=$(PLATFORM_LEF)/sg13g2_stdcell.lef \
    ADDITIONAL_LEFS="$(wordlist 3,99,$(CHECK_LEFS))" TRACKS_TCL=$(CURDIR)/flow/tracks.tcl
ECO_WIRE_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(wordlist 3,99,$(CHECK_LEFS))

$(BUILD)/eco3/logic/eco3_patch.tcl: flow/eco3_patch.sv tools/synth_spares.tcl scripts/eco_netlist.py
	@mkdir -p $(BUILD)/eco3/logic
	$(call synthesize_spares,eco3_patch,$(BUILD)/eco3/logic/eco3_patch.v,$(SPARE_TYPES),flow/eco3_patch.sv) \
	    > $(BUILD)/eco3/logic/synth.log 2>&1 || (tail -20 $(BUILD)/eco3/logic/synth.log; exit 1)
	$(PYTHON) scripts/eco_netlist.py --netlist $(BUILD)/eco3/logic/eco3_patch.v --module eco3_patch --out $@

$(BUILD)/stamps/eco3_eco: $(BUILD)/eco2/final/$(DESIGN).odb $(BUILD)/eco3/logic/eco3_patch.tcl FORCE
	$(call hash_inputs,$(BUILD)/stamps/eco2_final flow/eco.mk flow/eco3_track_flag.tcl flow/eco_route.tcl flow/eco_route_drc.tcl \
	    flow/tracks.tcl scripts/eco_wires.py $(BUILD)/eco3/logic/eco3_patch.tcl,$(LAYOUT_VERSION))

$(ECO3_RESULTS)/5_route.odb: $(BUILD)/stamps/eco3_eco
	@rm -rf $(ECO3_DIR) && mkdir -p $(ECO3_DIR) $(dir $@)
	cp $(BUILD)/eco2/final/$(DESIGN).sdc $(dir $@)5_route.sdc
	touch $(ECO3_DIR)/shut_in.txt
	@# A spare whose pin the held wiring shuts in is left out, and the cone
	@# mapped again, up to eight times. So is one of the spares whose tie
	@# wiring reaches the tie cell only over the frozen layers, where the
	@# cone takes every spare on that wiring, so that the wiring keeps a
	@# load and stays.
	for attempt in 1 2 3 4 5 6 7 8; do \
	    START_ODB=$(BUILD)/eco2/final/$(DESIGN).odb PATCH_TCL=$(BUILD)/eco3/logic/eco3_patch.tcl \
	        EDIT_FILE=$(ECO3_DIR)/edits.txt MAPPING_FILE=$(ECO3_DIR)/mapping.tsv USED_FILE=$(ECO3_DIR)/used_spares.txt \
	        SHUT_IN_FILE=$(ECO3_DIR)/shut_in.txt \
	        $(call layout_script,flow/eco3_track_flag.tcl) > $(ECO3_DIR)/map.log 2>&1 || { tail -20 $(ECO3_DIR)/map.log; exit 1; }; \
	    grep "^eco 3: [0-9]" $(ECO3_DIR)/map.log; \
	    $(PYTHON) scripts/eco_wires.py prepare --start-def $(BUILD)/eco2/final/$(DESIGN).def --lef $(ECO_WIRE_LEFS) \
	        --edits $(ECO3_DIR)/edits.txt --margin 40 --patched-def $(ECO3_DIR)/patched.def --scratch-def $(ECO3_DIR)/scratch.def \
	        --route-list $(ECO3_DIR)/route_nets.txt --route-area $(ECO3_DIR)/route_area.txt > $(ECO3_DIR)/prepare.log 2>&1 \
	        || { held=$$(sed -n 's/.*uses Metal4 or above .*, so these cells must keep it: //p' $(ECO3_DIR)/prepare.log); \
	             if [ -z "$$held" ] || [ $$attempt -eq 8 ]; then tail -20 $(ECO3_DIR)/prepare.log; exit 1; fi; \
	             held=$${held%% *}; echo "eco 3: try $$attempt: $$held left out, its tie wiring reaches the frozen layers"; \
	             echo "$$held" >> $(ECO3_DIR)/shut_in.txt; continue; }; \
	    if (cd $(ECO3_DIR) && SCRATCH_DEF=scratch.def ROUTE_LIST=route_nets.txt ROUTE_AREA=route_area.txt ROUTED_DEF=routed.def \
	        DRC_REPORT=route_drc.rpt $(ECO_ROUTE_ENV) $(call layout_script,$(CURDIR)/flow/eco_route.tcl) > route.log 2>&1); then \
	        break; fi; \
	    shut=$$(sed -n 's/.*No access point for \([^/ ]*\)\/.*/\1/p' $(ECO3_DIR)/route.log | sort -u); \
	    if [ -z "$$shut" ]; then tail -20 $(ECO3_DIR)/route.log; exit 1; fi; \
	    echo "eco 3: try $$attempt: pins shut in on $$shut"; \
	    echo "$$shut" >> $(ECO3_DIR)/shut_in.txt; \
	    if [ $$attempt -eq 8 ]; then exit 1; fi; \
	done
	@grep "^route eco" $(ECO3_DIR)/route.log
	$(PYTHON) scripts/eco_wires.py splice --patched-def $(ECO3_DIR)/patched.def --routed-def $(ECO3_DIR)/routed.def \
	    --scratch-def $(ECO3_DIR)/scratch.def \
	    --route-list $(ECO3_DIR)/route_nets.txt --lef $(ECO_WIRE_LEFS) --out-def $(ECO3_DIR)/eco3.def
	$(PYTHON) scripts/eco_wires.py check --start-def $(BUILD)/eco2/final/$(DESIGN).def --out-def $(ECO3_DIR)/eco3.def \
	    --lef $(ECO_WIRE_LEFS) --edits $(ECO3_DIR)/edits.txt --report $(ECO3_DIR)/changed_nets.txt \
	    --area $(ECO3_DIR)/changed_area.txt > $(ECO3_DIR)/check.log 2>&1; status=$$?; tail -5 $(ECO3_DIR)/check.log; exit $$status
	cd $(ECO3_DIR) && CHECK_DEF=eco3.def CHANGED_AREA=changed_area.txt CHANGED_NETS=changed_nets.txt DRC_REPORT=drc.rpt \
	    $(ECO_ROUTE_ENV) $(call layout_script,$(CURDIR)/flow/eco_route_drc.tcl) > drc.log 2>&1 || (tail -20 drc.log; exit 1)
	@grep "^check drc" $(ECO3_DIR)/drc.log
	DEF_FILE=$(ECO3_DIR)/eco3.def ODB_FILE=$@ $(ECO_ROUTE_ENV) $(call layout_script,flow/def_to_db.tcl) \
	    > $(ECO3_DIR)/def_to_db.log 2>&1 || (tail -20 $(ECO3_DIR)/def_to_db.log; exit 1)

# The router step's check, seen to fail on faulty copies of the third
# change's own output: a branch unrouted, a stub left, a Metal4 wire moved
# and a short to a neighbour.
ECO_WIRE_FAULTS = unrouted stub metal4 short
.PHONY: eco-wires-selftest
eco-wires-selftest: eco3-layout
	@mkdir -p $(ECO3_DIR)/selftest
	$(PYTHON) scripts/eco_wires_faults.py --start-def $(BUILD)/eco2/final/$(DESIGN).def --out-def $(ECO3_DIR)/eco3.def \
	    --edits $(ECO3_DIR)/edits.txt --folder $(ECO3_DIR)/selftest
	@for fault in $(ECO_WIRE_FAULTS); do \
	    if $(PYTHON) scripts/eco_wires.py check --start-def $(BUILD)/eco2/final/$(DESIGN).def \
	        --out-def $(ECO3_DIR)/selftest/fault_$$fault.def --lef $(ECO_WIRE_LEFS) --edits $(ECO3_DIR)/edits.txt \
	        --report $(ECO3_DIR)/selftest/fault_$$fault.nets > $(ECO3_DIR)/selftest/fault_$$fault.log 2>&1; then \
	        echo "selftest eco wires $$fault: the check passed a faulty output"; exit 1; fi; \
	    grep -m1 "FAIL" $(ECO3_DIR)/selftest/fault_$$fault.log | sed "s/^/selftest eco wires $$fault: fails as it should: /"; done
