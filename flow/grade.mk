# 133 MHZ SPEED GRADE
# medlar_dedx_f133 is the frozen RTL with the three late changes applied in
# order, SLOTS = 12 and core_clk at 7.5 ns. It drops into the base's place:
# the base's die, macro rows and pins. It is a level of its own, built by
# the same stages in its own build folder, and f133-TARGET makes TARGET
# there.
F133 = medlar_dedx_f133
F133_BUILD = $(BUILD)/f133
F133_PATCHES = $(ECO_PATCHES_eco3)
F133_CONSTRAINTS = flow/constraints/f133
F133_MAKE = $(MAKE) --no-print-directory DESIGN=$(F133) BUILD=$(F133_BUILD) DESIGN_JSON=$(F133_BUILD)/src/design.json \
    CONSTRAINTS=$(F133_CONSTRAINTS)

ifeq ($(DESIGN),$(F133))
# The base's die, 3,174.72 x 790.02 um, and every signal pin at the base's
# place, layer and size (flow/f133_pins.tsv, from release 1.4's base).
DIE_HEIGHT = 790.02
DIE_WIDTH = 3174.72
export PIN_TABLE = flow/f133_pins.tsv

# Spare groups stand within 45 um of every served register, as on the
# derivative. At the base's 50 um a result register was left 61.1 um from
# its group after detailed placement, over the floorplan check's 60 um.
export SPARE_RADIUS = 45
# The grade's clock-tree check bounds core_clk skew at the registers at
# the slow corner, the spread of clock cells from the root to any register,
# and the built SRAM advances against the table. The state write data keep
# no 0.5 ns reserve, since the third change that it was kept for is in the
# grade's RTL, so that check asks for setup alone.
export MAX_SKEW_NS = 0.40
export MAX_CELL_SPREAD = 2
export SRAM_ADVANCE_TABLE = flow/f133_sram_advance.tsv
export ADVANCE_TOLERANCE_NS = 0.05
export WD_NEEDED_NS = 0.0
LEVEL_INPUTS = flow/f133_config.mk flow/f133_pre_cts.tcl flow/f133_post_cts.tcl flow/f133_sram_advance.tsv

# The routed sizing stage takes the derivative's settings: drivers of
# coupled nets on paths that miss under the crosstalk bound are sized or
# buffered, or take the larger size of their own cell where no site is
# free, and hold under the bound is mended with delay cells at the data
# pins. The sizing rounds below then work on what is left.
export CROSSTALK_SIZING = 1
export CROSSTALK_MIN_FF = 20
export CROSSTALK_FF_PER_SIZE = 50
export CROSSTALK_BUFFER_REACH_UM = 10
export CROSSTALK_SIZE_FALLBACK = 1
# The hold margin is the derivative's 0.02 ns and 0.04 ns more: on the
# grade the delay cell put at a row buffer's A_DIN[30] was predicted at
# +0.040 ns at the fast corner and read -0.002 ns under the bound once its
# own net was routed beside 61 fF of coupling.
CROSSTALK_HOLD = 1
CROSSTALK_HOLD_MARGIN_NS = 0.06
CROSSTALK_HOLD_REACH_UM = 20

# Routing moves the SRAM clock pins by up to 0.09 ns against the tree
# builder's estimate. In the routed sizing stage, ahead of its hold round,
# each planned pin built more than ADVANCE_TRIM_NS earlier than its table
# entry, on the sized layout's own extraction at the slow corner, gets a
# chain of sg13g2_buf_1 in front of it (flow/f133_advance_trim.tcl), one
# for each 0.1 ns or so of the excess. The hold round then sees the later
# SRAM clocks.
ADVANCE_TRIM = 1
ADVANCE_TRIM_NS = 0.04
endif

$(BUILD)/stamps/f133_src: FORCE
	$(call hash_inputs,design.json $(RTL_FILES) $(wildcard tb/*) $(F133_PATCHES) scripts/eco_sources.py,12 7.5 $(F133))

$(F133_BUILD)/src/design.json: $(BUILD)/stamps/f133_src
	$(PYTHON) scripts/eco_sources.py --out $(F133_BUILD)/src --slots 12 --top $(F133) --period 7.5 \
	    --constraints $(F133_CONSTRAINTS) $(F133_PATCHES)

# The grade's lock, design and bench on its own RTL, in CI, and coverage,
# which runs its directed bench (tests/f133_survivors_tb.sv) beside the
# bench
signoff-ci-f133: $(F133_BUILD)/src/design.json
	signoff run signoff/$(F133).toml -D build=$(F133_BUILD) --only $(CI_ECO_SIGNOFF),coverage --out $(BUILD)/ci/f133

f133-%: $(F133_BUILD)/src/design.json FORCE
	+$(F133_MAKE) $*

# SIZING ROUNDS UNDER THE CROSSTALK BOUND
# The grade meets the crosstalk bound in its own flow. After the routed
# sizing stage, each round charges the failing launch pairs of both modes
# to the nets on their own paths, plans sizes and buffers so that every
# pair is cured from its own nets, and makes them on the routed database.
# Each layout is timed under the bound before the next round: setup and
# hold at the slow corner in the charge, hold at the fast corner by the
# bound's own session, in func and shift mode. Each round also lists the
# nets that it did not reroute whose coupling still moved.
ifeq ($(DESIGN),$(F133))
ROUTED_STAGE = rounds
endif
ROUNDS_DIR = $(BUILD)/rounds
ROUNDS_START = $(BUILD)/clock_slew/$(DESIGN)
ROUNDS_COUNT = 10
ROUNDS_MODES = func shift
# The derivative's sizing leaves weak gates (sg13g2_o21ai_1, nand3_1,
# a22oi_1) on short nets of 15 to 20 fF coupling that pass the load rule
# and still lose up to 0.2 ns under the bound, so a net that adds 0.05 ns
# to a failing pair takes at least the next drive strength, or a buffer.
# At 0.1 ns the rounds stopped with 24 endpoints failing, each over eight
# or more nets of 0.04 to 0.09 ns. A pair still open after the first pass
# takes the next strength on any of its nets that adds 0.02 ns or more,
# since at 0.05 ns four endpoints stayed at up to -0.105 ns with their loss
# spread over nets of 0.02 to 0.05 ns of little coupling.
ROUNDS_PLAN_ARGS = $(ECO4_PLAN_ARGS) --growth-size 0.05
ROUNDS_INPUTS = flow/grade.mk $(ECO4_INPUTS) flow/eco_common.tcl scripts/coupling_change.py scripts/eco4_pairs.py \
    scripts/eco4_round_row.py $(CONSTRAINTS)/shift.sdc flow/clock_slew.tcl flow/clock_slew_report.tcl

# rounds_charge ODB,SPEF,FOLDER,MODE
rounds_charge = CORNER=$(ECO4_CORNER) TARGET_NS=$(ECO4_TARGET_NS) PYTHON=$(PYTHON) ODB_FILE=$(1) SPEF_FILE=$(2) \
    SDC_FILE=$(CONSTRAINTS)/$(4).sdc SETUP_GAP=1 ENDPOINT_FILE=$(3)/$(4)/endpoints.tsv NET_FILE=$(3)/$(4)/nets.tsv \
    PAIR_CHARGE_FILE=$(3)/$(4)/pairs_charges.tsv $(call layout_script,flow/crosstalk_charge.tcl) \
    > $(3)/$(4)/charge.log 2>&1 || { tail -20 $(3)/$(4)/charge.log; exit 1; }

# rounds_fast_hold ODB,DEF,FOLDER: the fast corner's extraction and hold
# under the bound in each mode
rounds_fast_hold = CORNER=$(ECO4_FAST) DEF_FILE=$(2) RULES_DIR=$(3)/rules_fast SPEF_FILE=$(3)/fast.spef \
    openroad -exit -no_splash -threads $(THREADS) flow/extract_spef.tcl > $(3)/spef_fast.log 2>&1 \
    || { tail -20 $(3)/spef_fast.log; exit 1; }; \
    for mode in $(ROUNDS_MODES); do \
    MODE=$$mode CORNER=$(ECO4_FAST) REVISION=f133 CHECKS=hold ENDPOINT_LIMIT=20 ODB_FILE=$(1) \
    SDC_FILE=$(CONSTRAINTS)/$$mode.sdc SPEF_FILE=$(3)/fast.spef REPORT_FILE=$(3)/hold_fast_$$mode.rpt WORK_DIR=$(3) \
    PYTHON=$(PYTHON) $(call layout_script,flow/crosstalk_bound.tcl) > $(3)/hold_fast_$$mode.log 2>&1 \
    || { tail -20 $(3)/hold_fast_$$mode.log; exit 1; }; done

# LEAF SLEW AFTER THE ROUNDS
# The routed sizing stage mends clock leaves before its hold round, and the
# routes of its later changes can still lengthen a leaf. On the grade the
# leaf of seven finder registers (clknet_leaf_44_core_clk) went from 131 ps
# to 165 ps at the typical corner as its wire grew from 280 um to 381 um,
# and sign-off read 162.5 ps against its 150 ps. A leaf still over
# CLOCK_SLEW_BOUND_PS on the last round's layout takes the next drive
# strength here, with the crosstalk sizing off so that the rounds' cures
# stand.
# rounds_leaf_slew ODB,FOLDER: odb becomes the sized layout where one was
# needed
rounds_leaf_slew = ODB_FILE=$(1) SDC_FILE=$(CONSTRAINTS)/func.sdc REPORT_FILE=$(2)/leaf_slew.txt \
    SLEW_BOUND_PS=$(CLOCK_SLEW_BOUND_PS) $(call layout_script,flow/clock_slew_report.tcl) > $(2)/leaf_slew.log 2>&1 \
    || { tail -20 $(2)/leaf_slew.log; exit 1; }; \
    grep "^clock slew" $(2)/leaf_slew.log | sed "s/^/rounds: /"; \
    if [ "$$(awk '$$1 == "worst" { print $$4 }' $(2)/leaf_slew.txt)" != 0 ]; then \
    START_ODB=$(1) START_SDC=$(ORFS_RESULTS)/5_route.sdc OUT_ODB=$(2)/leaf_slew.odb PYTHON=$(PYTHON) \
    REPORT_FILE=$(2)/leaf_slew.txt SLEW_BOUND_PS=$(CLOCK_SLEW_BOUND_PS) CROSSTALK_SIZING= \
    $(call layout_script,flow/clock_slew.tcl) > $(2)/leaf_slew_round.log 2>&1 \
    || { tail -20 $(2)/leaf_slew_round.log; exit 1; }; \
    grep -E "^(clock slew: [0-9]|eco timing)" $(2)/leaf_slew_round.log | sed "s/^/rounds: /"; odb=$(2)/leaf_slew.odb; fi

$(BUILD)/stamps/rounds: $(BUILD)/clock_slew/$(DESIGN).odb FORCE
	$(call hash_inputs,$(BUILD)/stamps/clock_slew $(ROUNDS_INPUTS),$(LAYOUT_VERSION) $(ECO4_SETTINGS) $(ROUNDS_PLAN_ARGS) $(ECO4_TARGET_NS) $(ROUNDS_COUNT))

$(ROUNDS_DIR)/$(DESIGN).odb: $(BUILD)/stamps/rounds
	@rm -rf $(ROUNDS_DIR) && mkdir -p $(ROUNDS_DIR)/round0
	ODB_FILE=$(ROUNDS_START).odb DEF_FILE=$(ROUNDS_DIR)/round0/start.def VERILOG_FILE=$(ROUNDS_DIR)/round0/start.v \
	    $(call layout_script,flow/export_def.tcl) > $(ROUNDS_DIR)/round0/export_def.log 2>&1 \
	    || { tail -20 $(ROUNDS_DIR)/round0/export_def.log; exit 1; }
	$(call eco4_extract,$(ROUNDS_DIR)/round0/start.def,$(ROUNDS_DIR)/round0)
	$(call rounds_fast_hold,$(ROUNDS_START).odb,$(ROUNDS_DIR)/round0/start.def,$(ROUNDS_DIR)/round0)
	touch $(ROUNDS_DIR)/skipped.tsv
	for mode in $(ROUNDS_MODES); do printf 'round\tsetup_slow\tsetup_failing\thold_slow\thold_slow_failing\thold_fast\thold_fast_failing\n' \
	    > $(ROUNDS_DIR)/rounds_$$mode.tsv; done
	odb=$(ROUNDS_START).odb; spef=$(ROUNDS_DIR)/round0/slow.spef; pairs=; fast=$(ROUNDS_DIR)/round0; layout=start; \
	for round in $$(seq 1 $(ROUNDS_COUNT)) final; do \
	    folder=$(ROUNDS_DIR)/round$$round; mkdir -p $$folder/func $$folder/shift; \
	    for mode in $(ROUNDS_MODES); do \
	        PAIRS_FILE=$$(test $$mode = func && echo $$pairs) $(call rounds_charge,$$odb,$$spef,$$folder,$$mode); \
	        grep "^crosstalk charge" $$folder/$$mode/charge.log | sed "s/^/round $$round $$mode: /"; \
	        grep "^crosstalk bound" $$fast/hold_fast_$$mode.log | sed "s/^/round $$round $$mode: /"; \
	        $(PYTHON) scripts/eco4_round_row.py --mode $$mode --layout $$layout --charge-log $$folder/$$mode/charge.log \
	            --hold-log $$fast/hold_fast_$$mode.log --table $(ROUNDS_DIR)/rounds_$$mode.tsv || exit 1; \
	    done; \
	    transitions=$$(test -n "$$pairs" && echo --transitions $$folder/func/nets_transitions.tsv); \
	    if [ $$round = final ]; then break; fi; \
	    if ! awk -F"\t" '$$6 == 1 { found = 1 } END { exit !found }' $$folder/func/endpoints.tsv $$folder/shift/endpoints.tsv \
	        && ! awk -F"\t" 'NR > 1 && $$8 > 2 { found = 1 } END { exit !found }' $$folder/func/nets_transitions.tsv 2>/dev/null \
	        && [ $$(wc -l < $$folder/func/nets_loads.tsv) -le 1 ]; then \
	        echo "rounds: round $$round: no failing launch pair, no victim to size and no driver over its load limit"; break; fi; \
	    { head -1 $$folder/func/nets.tsv; tail -n +2 -q $$folder/func/nets.tsv $$folder/shift/nets.tsv | sort -t"	" -k1,1 -u; } \
	        > $$folder/nets.tsv; \
	    { head -1 $$folder/func/nets_charges.tsv; tail -n +2 -q $$folder/func/nets_charges.tsv $$folder/shift/nets_charges.tsv; } \
	        > $$folder/nets_charges.tsv; \
	    $(PYTHON) scripts/eco4_plan.py --charges $$folder/nets_charges.tsv --nets $$folder/nets.tsv --target $(ECO4_TARGET_NS) \
	        --pair-charges $$folder/func/pairs_charges.tsv $$folder/shift/pairs_charges.tsv \
	        --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(ROUNDS_PLAN_ARGS) --skip $(ROUNDS_DIR)/skipped.tsv $$transitions \
	        --loads $$folder/func/nets_loads.tsv --out $$folder/plan.tsv --listed $$folder/listed.tsv || exit 1; \
	    if ! grep -qv "^#" $$folder/plan.tsv; then echo "rounds: round $$round: nothing left to size or buffer"; break; fi; \
	    START_ODB=$$odb START_SDC=$(ORFS_RESULTS)/5_route.sdc PLAN_FILE=$$folder/plan.tsv ROUND=$$round \
	        SKIPPED_FILE=$$folder/skipped.tsv OUT_ODB=$$folder/round.odb TOUCHED_FILE=$$folder/touched.txt $(ECO4_SETTINGS) \
	        $(call layout_script,flow/eco4_crosstalk.tcl) > $$folder/eco.log 2>&1 || { tail -20 $$folder/eco.log; exit 1; }; \
	    grep -E "^eco( 4: round|:| timing)" $$folder/eco.log; \
	    cat $$folder/skipped.tsv >> $(ROUNDS_DIR)/skipped.tsv; \
	    if grep -q "^eco 4: round $$round: 0 cells sized, 0 buffers added" $$folder/eco.log; then \
	        echo "rounds: round $$round: no change made"; continue; fi; \
	    ODB_FILE=$$folder/round.odb DEF_FILE=$$folder/round.def VERILOG_FILE=$$folder/round.v \
	        $(call layout_script,flow/export_def.tcl) > $$folder/export_def.log 2>&1 || { tail -20 $$folder/export_def.log; exit 1; }; \
	    $(call eco4_extract,$$folder/round.def,$$folder); \
	    $(PYTHON) scripts/crosstalk_nets.py --spef $$folder/slow.spef --out $$folder/coupling_after.tsv > /dev/null || exit 1; \
	    $(PYTHON) scripts/coupling_change.py --before $$folder/func/nets_coupling.tsv --after $$folder/coupling_after.tsv \
	        --touched $$folder/touched.txt --out $$folder/coupling_change.tsv | sed "s/^/round $$round: /" || exit 1; \
	    awk -F"\t" '!/^#/ { print $$5 }' $(ROUNDS_DIR)/round*/plan.tsv | sort -u > $(ROUNDS_DIR)/strengthened.txt; \
	    $(PYTHON) scripts/eco4_pairs.py --spef $$folder/slow.spef --changed $(ROUNDS_DIR)/strengthened.txt \
	        --min-ff 20 --out $$folder/pairs.tsv || exit 1; \
	    $(call rounds_fast_hold,$$folder/round.odb,$$folder/round.def,$$folder); \
	    odb=$$folder/round.odb; spef=$$folder/slow.spef; pairs=$$folder/pairs.tsv; fast=$$folder; layout=$$round; \
	done; \
	$(call rounds_leaf_slew,$$odb,$(ROUNDS_DIR)); \
	cp $$odb $(ORFS_RESULTS)/5_route.odb && cp $$odb $@

rounds: $(ROUNDS_DIR)/$(DESIGN).odb

# WHOLE SIGN-OFF OF THE GRADE
# Its layout, sign-off, own checks and hand-off views, the pins against the
# base's, the crosstalk bound in both modes, the advance table against the
# placed layout, and congestion beside the base's, each a step of make
# signoff.
F133_STEPS = f133-layout f133-signoff-run f133-scan-sim f133-xprop-sim f133-hold-area f133-leaf-sinks f133-wd-slack \
    f133-corner-slack f133-check-floorplan f133-check-final f133-clock-tree f133-clock-tree-selftest \
    f133-advance-table f133-advance-selftest f133-congestion f133-handoff f133-handoff-signoff f133-pins \
    f133-pins-selftest f133-crosstalk

# SRAM ADVANCE TABLE
# The committed table must be the one derived from the grade's placed
# layout, with the read target and reserves that it names.
F133_ADVANCE = $(F133_BUILD)/checks/sram_advance.tsv
advance_table = ODB_FILE=$(F133_BUILD)/place/$(F133).odb CONSTRAINTS=$(F133_CONSTRAINTS) REPORT_FILE=$(1) \
    READ_TARGET_NS=0.5 INPUT_RESERVE_NS=0.3 HOLD_RESERVE_NS=0.3 SOURCE_NOTE="the grade's placed layout (make f133-place)" \
    $(call layout_script,scripts/sram_advance.tcl)
compare_advance = cmp $(1) $(2) && echo "sram advance: $(2) is the table derived from the placed layout" \
    || { diff $(1) $(2); echo "sram advance: $(2) differs from the table derived from the placed layout"; exit 1; }

.PHONY: f133-advance-table f133-advance-selftest f133-clock-tree-selftest f133-congestion
f133-advance-table: $(F133_BUILD)/src/design.json
	+$(F133_MAKE) place
	@mkdir -p $(dir $(F133_ADVANCE))
	$(call advance_table,$(F133_ADVANCE)) > $(F133_BUILD)/checks/sram_advance.log 2>&1 \
	    || { tail -20 $(F133_BUILD)/checks/sram_advance.log; exit 1; }
	$(call compare_advance,$(F133_ADVANCE),flow/f133_sram_advance.tsv)

f133-advance-selftest: SELFTEST_DIR = $(F133_BUILD)/selftest/advance
f133-advance-selftest: f133-advance-table
	rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)
	sed -E '/u_gain_table/s/\t0\.[0-9]+\tread target$$/\t0.20\tread target/' flow/f133_sram_advance.tsv > $(SELFTEST_DIR)/changed.tsv
	$(call expect_check_failure,advance_table,$(call compare_advance,$(F133_ADVANCE),$(SELFTEST_DIR)/changed.tsv),differs from the table derived)

# The grade's limits on the base's tree of the same build, whose depth
# spread and SRAM clocks were never designed to them, with one strong
# branch cell made the weakest of its kind. The base's own tree reads
# 0.386 ns, within the grade's skew bound (run 27).
f133-clock-tree-selftest: SELFTEST_DIR = $(F133_BUILD)/selftest/clock_tree
f133-clock-tree-selftest:
	rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)
	SELFTEST_CASE=slow_branch ODB_FILE=$(BUILD)/final/$(DESIGN).odb SELFTEST_DIR=$(SELFTEST_DIR) \
	    $(call layout_script,flow/selftest.tcl) > $(SELFTEST_DIR)/slow_branch.log 2>&1 \
	    || { tail -20 $(SELFTEST_DIR)/slow_branch.log; exit 1; }
	grep "^self-test slow_branch" $(SELFTEST_DIR)/slow_branch.log
	$(call expect_check_failure,clock_tree_skew,CORNER=slow ODB_FILE=$(SELFTEST_DIR)/slow_branch.odb \
	    SPEF_FILE=$(BUILD)/signoff/parasitics/slow_1p08V_125C.spef POWER_TABLE=$(BUILD)/signoff/power/instances.tsv \
	    MAX_SKEW_NS=0.40 MAX_CELL_SPREAD=2 SRAM_ADVANCE_TABLE=flow/f133_sram_advance.tsv ADVANCE_TOLERANCE_NS=0.05 \
	    $(call layout_script,scripts/clock_tree.tcl),FAIL core_clk slow register skew .* over 0.400 ns)
	grep -E "FAIL core_clk registers lie [0-9]+ clock cells apart" $(SELFTEST_DIR)/clock_tree_skew.log
	grep -E "FAIL sram advance of" $(SELFTEST_DIR)/clock_tree_skew.log

# CONGESTION
# Global route usage and overflow, and the tightest edge at the channel
# opening under ST2, of the base and the grade
f133-congestion:
	@mkdir -p $(F133_BUILD)/checks
	{ $(PYTHON) scripts/congestion_figures.py --label base --log $(ORFS_LOGS)/5_1_grt.log --report $(BUILD)/grt/congestion.rpt \
	    --def $(BUILD)/place/$(DESIGN).def && \
	  $(PYTHON) scripts/congestion_figures.py --label f133 \
	    --log $(F133_BUILD)/orfs/logs/ihp-sg13g2/$(F133)/base/5_1_grt.log --report $(F133_BUILD)/grt/congestion.rpt \
	    --def $(F133_BUILD)/place/$(F133).def; } > $(F133_BUILD)/checks/congestion.txt; \
	    status=$$?; cat $(F133_BUILD)/checks/congestion.txt; exit $$status
