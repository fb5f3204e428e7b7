# CROSSTALK REVISION
# medlar_dedx_eco4 is the third revision's final layout with the drivers
# behind its crosstalk bound failures sized or buffered. It adds no
# function, so its RTL, bench and equivalence reference are the third
# revision's. Its rounds and settings are its own, and the base, the
# three revisions and the derivative do not read them.
.PHONY: eco4-layout eco4-signoff-run eco4-checks handoff-eco4 handoff-signoff-eco4 crosstalk-eco4

ECO4_DIR = $(BUILD)/eco4/eco
ECO4_RESULTS = $(ORFS_HOME)/results/ihp-sg13g2/$(DESIGN)/eco4
ECO4_START = $(BUILD)/eco3/final/$(DESIGN)
# The rounds end when nothing is left to cure, or when a round that
# changed nothing plans what the round before it planned on the same
# layout (on run 27's base a buffer with no room came back for six
# rounds); the count is a guard. On the
# mended RTL's base the last write data path gave up one coupled net per
# round, and ten rounds left it at -0.223 ns (run 27).
ECO4_ROUNDS = 16
ECO4_CORNER = slow_1p08V_125C

# Settings of the rounds: neighbours shift by at most 15 um, a buffer
# stands within 10 um of its driver's pin, and a driver takes one drive
# strength for each 50 fF of its net under the bound (the coupling
# counted twice), on nets with at least 20 fF of coupling, or 5 fF where
# the net alone adds 0.1 ns to a failing path.
ECO4_SETTINGS = MAX_SHIFT_UM=15 BUFFER_REACH_UM=10

# The rounds aim at 0.03 ns, not zero. Rounds that stopped at zero left
# one endpoint at -0.015 ns under the bound (run 22).
ECO4_TARGET_NS = 0.03
ECO4_PLAN_ARGS = --min-ff 20 --slow-growth 0.1 --slow-min-ff 5 --ff-per-size 50 --growth-min 0.02 --cure 0.7 --margin 0.05
# An endpoint that the load rule leaves open takes the next drive strength
# on each net that adds 0.05 ns to it, as the speed grade's rounds do. On
# the mended RTL's base the rounds stalled at -0.257 ns on ten finder
# endpoints whose loss was spread over nets of 0.02 to 0.07 ns with
# drivers already at the rule's strength (run 27).
ECO4_ROUND_ARGS = --growth-size 0.05
ECO4_INPUTS = flow/eco4.mk flow/eco4_crosstalk.tcl flow/crosstalk_charge.tcl flow/crosstalk_bound.tcl flow/extract_spef.tcl \
    flow/export_def.tcl \
    flow/eco_common.tcl flow/corner_parasitics.tcl flow/routing_layers.tcl scripts/eco4_plan.py \
    scripts/crosstalk_nets.py $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/shift.sdc $(CONSTRAINTS)/common.sdc tools/tools.mk

# eco4_extract DEF,FOLDER: the slow corner's SPEF as the bound reads it,
# from the hand-off's extraction. The router's own extraction reads 410 pF
# of coupling on the third revision where this one reads 247 pF, so it
# would send the rounds after failures that the bound does not see.
eco4_extract = CORNER=$(ECO4_CORNER) DEF_FILE=$(1) RULES_DIR=$(2)/rules SPEF_FILE=$(2)/slow.spef \
    openroad -exit -no_splash -threads $(THREADS) flow/extract_spef.tcl > $(2)/spef.log 2>&1 \
    || { tail -20 $(2)/spef.log; exit 1; }

# eco4_fast_hold ODB,DEF,FOLDER: hold under the bound at the fast corner,
# by the bound's own session on the layout's own extraction. The charge
# times setup and hold at the slow corner.
ECO4_FAST = fast_1p32V_m40C
eco4_fast_hold = CORNER=$(ECO4_FAST) DEF_FILE=$(2) RULES_DIR=$(3)/rules_fast SPEF_FILE=$(3)/fast.spef \
    openroad -exit -no_splash -threads $(THREADS) flow/extract_spef.tcl > $(3)/spef_fast.log 2>&1 \
    || { tail -20 $(3)/spef_fast.log; exit 1; }; \
    MODE=func CORNER=$(ECO4_FAST) REVISION=eco4 CHECKS=hold ENDPOINT_LIMIT=20 ODB_FILE=$(1) \
    SDC_FILE=$(CONSTRAINTS)/func.sdc SPEF_FILE=$(3)/fast.spef REPORT_FILE=$(3)/hold_fast.rpt WORK_DIR=$(3) \
    PYTHON=$(PYTHON) $(call layout_script,flow/crosstalk_bound.tcl) > $(3)/hold_fast.log 2>&1 \
    || { tail -20 $(3)/hold_fast.log; exit 1; }

# eco4_charge ODB,SPEF,FOLDER[,MODE]: MODE is func unless named
# An SRAM input's setup grows with its slew under the bound, and no stage
# of the path holds that growth. With the base laid out from the mended RTL
# the state memories' enables miss under the bound, and the stages made up
# all but 0.14 ns of their loss, so that part goes to the net at the
# macro's pin (SETUP_GAP), as in the speed grade's rounds. A scan flop's
# data input does the same: the SCD pin of u_slots.seed_word[1] missed by
# 0.655 ns under the bound, 0.103 ns more than its stages' growth.
eco4_charge = CORNER=$(ECO4_CORNER) TARGET_NS=$(ECO4_TARGET_NS) PYTHON=$(PYTHON) ODB_FILE=$(1) SPEF_FILE=$(2) SDC_FILE=$(CONSTRAINTS)/$(or $(4),func).sdc \
    SETUP_GAP=1 SETUP_GAP_CELLS="RM_IHPSG13_* sg13g2_sdf*" ENDPOINT_FILE=$(3)/endpoints.tsv NET_FILE=$(3)/nets.tsv $(call layout_script,flow/crosstalk_charge.tcl) \
    > $(3)/charge.log 2>&1 || { tail -20 $(3)/charge.log; exit 1; }

# ROUNDS
# Each round charges the failing endpoints of the bound to the nets on
# their paths, plans the sizes and buffers, and makes them on the routed
# database. Setup is charged in func and in shift mode, whose endpoints
# the plan keeps apart ("shift:" before the name); the rounds had charged
# func mode alone, and the final layout's bound failed shift-mode setup by
# 0.124 ns at the link reset's pin of the sample FIFO's input_valid
# register (run 28). The first round reads the third revision's own extraction,
# each later one the extraction of the round before.
$(BUILD)/stamps/eco4_eco: $(BUILD)/eco3/final/$(DESIGN).odb FORCE
	$(call hash_inputs,$(BUILD)/stamps/eco3_final $(ECO4_INPUTS),$(LAYOUT_VERSION) $(ECO4_SETTINGS) $(ECO4_PLAN_ARGS) $(ECO4_ROUND_ARGS) $(ECO4_TARGET_NS))

# Each round after the first also lists every victim with at least 20 fF
# of coupling to a net made stronger so far, with both transitions, and
# sizes the victim's driver where its transition is over twice the other's.
# A driver that a sized load put over its load limit takes the next size.
# The rounds end when nothing of these is left, and the last layout is
# charged once more for the record.
$(ECO4_RESULTS)/5_route.odb: $(BUILD)/stamps/eco4_eco
	@rm -rf $(ECO4_DIR) && mkdir -p $(ECO4_DIR)/round0 $(dir $@)
	cp $(ECO4_START).sdc $(dir $@)5_route.sdc
	$(call eco4_extract,$(ECO4_START).def,$(ECO4_DIR)/round0)
	$(call eco4_fast_hold,$(ECO4_START).odb,$(ECO4_START).def,$(ECO4_DIR)/round0)
	touch $(ECO4_DIR)/skipped.tsv
	printf 'round\tsetup_slow\tsetup_failing\thold_slow\thold_slow_failing\thold_fast\thold_fast_failing\n' \
	    > $(ECO4_DIR)/rounds.tsv
	odb=$(ECO4_START).odb; spef=$(ECO4_DIR)/round0/slow.spef; pairs=; fast=$(ECO4_DIR)/round0; layout=start; unchanged=; \
	for round in $$(seq 1 $(ECO4_ROUNDS)) final; do \
	    folder=$(ECO4_DIR)/round$$round; mkdir -p $$folder; \
	    PAIRS_FILE=$$pairs $(call eco4_charge,$$odb,$$spef,$$folder); \
	    grep "^crosstalk charge" $$folder/charge.log | sed "s/^/round $$round: /"; \
	    mkdir -p $$folder/shift; $(call eco4_charge,$$odb,$$spef,$$folder/shift,shift); \
	    grep "^crosstalk charge: \(setup\|[0-9]* endpoints fail\)" $$folder/shift/charge.log | sed "s/^/round $$round shift: /"; \
	    grep "^crosstalk bound" $$fast/hold_fast.log | sed "s/^/round $$round: /"; \
	    $(PYTHON) scripts/eco4_round_row.py --layout $$layout --charge-log $$folder/charge.log \
	        --hold-log $$fast/hold_fast.log --table $(ECO4_DIR)/rounds.tsv || exit 1; \
	    transitions=$$(test -n "$$pairs" && echo --transitions $$folder/nets_transitions.tsv); \
	    if [ $$round = final ]; then break; fi; \
	    if ! awk -F"\t" '$$6 == 1 { found = 1 } END { exit !found }' $$folder/endpoints.tsv $$folder/shift/endpoints.tsv \
	        && ! awk -F"\t" 'NR > 1 && $$8 > 2 { found = 1 } END { exit !found }' $$folder/nets_transitions.tsv 2>/dev/null \
	        && [ $$(wc -l < $$folder/nets_loads.tsv) -le 1 ]; then \
	        echo "eco 4: round $$round: no failing endpoint, no victim to size and no driver over its load limit"; break; fi; \
	    { head -1 $$folder/nets.tsv; tail -n +2 -q $$folder/nets.tsv $$folder/shift/nets.tsv | sort -t"	" -k1,1 -u; } \
	        > $$folder/both_nets.tsv; \
	    { cat $$folder/nets_charges.tsv; tail -n +2 $$folder/shift/nets_charges.tsv \
	        | awk -F"\t" -v OFS="\t" '{ $$1 = "shift:" $$1; print }'; } > $$folder/both_charges.tsv; \
	    $(PYTHON) scripts/eco4_plan.py --charges $$folder/both_charges.tsv --nets $$folder/both_nets.tsv --target $(ECO4_TARGET_NS) \
	        --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(ECO4_PLAN_ARGS) $(ECO4_ROUND_ARGS) --skip $(ECO4_DIR)/skipped.tsv $$transitions \
	        --loads $$folder/nets_loads.tsv \
	        --out $$folder/plan.tsv --listed $$folder/listed.tsv || exit 1; \
	    if ! grep -qv "^#" $$folder/plan.tsv; then echo "eco 4: round $$round: nothing left to size or buffer"; break; fi; \
	    START_ODB=$$odb START_SDC=$(ECO4_START).sdc PLAN_FILE=$$folder/plan.tsv ROUND=$$round \
	        SKIPPED_FILE=$$folder/skipped.tsv MOVED_FILE=$(ECO4_DIR)/moved.txt OUT_ODB=$$folder/eco4.odb $(ECO4_SETTINGS) \
	        $(call layout_script,flow/eco4_crosstalk.tcl) > $$folder/eco.log 2>&1 || { tail -20 $$folder/eco.log; exit 1; }; \
	    grep -E "^eco( 4: round|:| timing)" $$folder/eco.log; \
	    if grep -q "^eco 4: round $$round: 0 cells sized, 0 buffers added" $$folder/eco.log; then \
	        cat $$folder/skipped.tsv >> $(ECO4_DIR)/skipped.tsv; echo "eco 4: round $$round: no change made"; \
	        if [ -n "$$unchanged" ] && cmp -s $$unchanged $$folder/plan.tsv; then \
	            echo "eco 4: round $$round: the same plan as the round before, on the same layout"; break; fi; \
	        unchanged=$$folder/plan.tsv; continue; fi; \
	    unchanged=; \
	    cat $$folder/skipped.tsv >> $(ECO4_DIR)/skipped.tsv; \
	    ODB_FILE=$$folder/eco4.odb DEF_FILE=$$folder/eco4.def VERILOG_FILE=$$folder/eco4.v \
	        $(call layout_script,flow/export_def.tcl) > $$folder/export_def.log 2>&1 || { tail -20 $$folder/export_def.log; exit 1; }; \
	    $(call eco4_extract,$$folder/eco4.def,$$folder); \
	    awk -F"\t" '!/^#/ { print $$5 }' $(ECO4_DIR)/round*/plan.tsv | sort -u > $(ECO4_DIR)/strengthened.txt; \
	    $(PYTHON) scripts/eco4_pairs.py --spef $$folder/slow.spef --changed $(ECO4_DIR)/strengthened.txt \
	        --min-ff 20 --out $$folder/pairs.tsv || exit 1; \
	    $(call eco4_fast_hold,$$folder/eco4.odb,$$folder/eco4.def,$$folder); \
	    odb=$$folder/eco4.odb; spef=$$folder/slow.spef; pairs=$$folder/pairs.tsv; fast=$$folder; layout=$$round; \
	done; \
	cp $$odb $@

# FINAL STAGE AND GDS
$(BUILD)/stamps/eco4_final: $(ECO4_RESULTS)/5_route.odb FORCE
	$(call hash_inputs,$(BUILD)/stamps/eco4_eco $(BACKEND_INPUTS),$(LAYOUT_VERSION))

$(BUILD)/eco4/final/$(DESIGN).odb: $(BUILD)/stamps/eco4_final
	$(ORFS) FLOW_VARIANT=eco4 do-finish > $(ECO4_DIR)/final.log 2>&1 || (tail -20 $(ECO4_DIR)/final.log; exit 1)
	@mkdir -p $(BUILD)/eco4/final
	cd $(ECO4_RESULTS) && cp 6_final.def $(CURDIR)/$(BUILD)/eco4/final/$(DESIGN).def \
	    && cp 6_final.v $(CURDIR)/$(BUILD)/eco4/final/$(DESIGN).v && cp 6_final.sdc $(CURDIR)/$(BUILD)/eco4/final/$(DESIGN).sdc \
	    && cp 6_final.odb $(CURDIR)/$@

$(BUILD)/eco4/final/$(DESIGN).gds: $(BUILD)/eco4/final/$(DESIGN).odb
	$(ORFS) FLOW_VARIANT=eco4 do-gds > $(ECO4_DIR)/gds.log 2>&1 || (tail -20 $(ECO4_DIR)/gds.log; exit 1)
	cp $(ECO4_RESULTS)/6_final.gds $@

$(BUILD)/eco4/final/timing.txt: $(BUILD)/eco4/final/$(DESIGN).odb flow/stage_timing.tcl
	ODB_FILE=$(BUILD)/eco4/final/$(DESIGN).odb REPORT_FILE=$@ PARASITICS=extracted \
	    $(call layout_script,flow/stage_timing.tcl) > $(BUILD)/eco4/final/stage_timing.log 2>&1 \
	    || (tail -20 $(BUILD)/eco4/final/stage_timing.log; exit 1)
	@grep -E "^(corner|wns|tns|hold)" $@

$(BUILD)/eco4/final/$(DESIGN).png: $(BUILD)/eco4/final/$(DESIGN).odb flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/eco4/final/$(DESIGN).def IMAGE_FILE=$@ \
	    openroad -exit -no_splash -threads $(THREADS) flow/route_picture.tcl > $(BUILD)/eco4/final/picture.log 2>&1

# The changed cells and the nets they drive, over the third revision
$(BUILD)/eco4/final/eco_cells.png: $(BUILD)/eco4/final/$(DESIGN).odb scripts/eco4_picture.py
	$(PYTHON) scripts/eco4_picture.py --start-def $(ECO4_START).def --def $(BUILD)/eco4/final/$(DESIGN).def \
	    --lef $(ECO_WIRE_LEFS) --out $(BUILD)/eco4/final/eco_cells.svg --table $(BUILD)/eco4/final/changes.tsv
	convert $(BUILD)/eco4/final/eco_cells.svg $@

eco4-layout: $(BUILD)/eco4/final/eco_cells.png $(BUILD)/eco4/final/$(DESIGN).gds $(BUILD)/eco4/final/timing.txt \
    $(BUILD)/eco4/final/$(DESIGN).png
