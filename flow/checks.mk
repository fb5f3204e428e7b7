# INPUTS
# Each check reads the files of CHECK_BUILD (build/flow or build/backend)
# as they stand and builds no stage, so a check with nothing to read fails.
CHECK_BUILD ?= $(BUILD)
CHECK_THREADS ?= 4
CHECKS ?= $(CHECK_BUILD)/checks

include tools/checks.mk

.PHONY: checks scan-sim xprop-sim table-reset-sim hold-area leaf-sinks wd-slack checks-selftest
checks: scan-sim xprop-sim table-reset-sim hold-area leaf-sinks wd-slack
checks scan-sim xprop-sim table-reset-sim hold-area leaf-sinks wd-slack checks-selftest: THREADS = $(CHECK_THREADS)

# latest_db STAGES: the database of the latest of these stages that exists
latest_db = $(firstword $(wildcard $(foreach stage,$(1),$(CHECK_BUILD)/$(stage)/$(DESIGN).odb)))
stage_of = $(notdir $(patsubst %/,%,$(dir $(1))))

# need_db NAME,DATABASE
need_db = @test -f "$(2)" || { echo "$(1): no layout database of the right stage in $(CHECK_BUILD)"; exit 1; }

# layout_check LABEL,LOG,COMMAND: shows the result lines and keeps the status
layout_check = $(3) > $(2) 2>&1; status=$$?; grep "^$(1):" $(2) || tail -5 $(2); exit $$status

KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_MODELS = +define+FUNCTIONAL -v $(KIT_CELLS)/sg13g2_udp.v -v $(KIT_CELLS)/sg13g2_stdcell.v \
    -y $(KIT_SRAM) +libext+.v -v $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    -v $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# SCAN SHIFT
# Chains traced in the stitched netlist, then a pattern shifted through all
# sixteen in shift mode.
SCAN_DB ?= $(call latest_db,final route grt cts place)
SCAN_DIR ?= $(CHECKS)/scan

scan-sim:
	$(call need_db,scan-sim,$(SCAN_DB))
	@mkdir -p $(SCAN_DIR)
	ODB_FILE=$(SCAN_DB) VERILOG_FILE=$(SCAN_DIR)/$(DESIGN).v \
	    $(call layout_script,scripts/write_netlist.tcl) > $(SCAN_DIR)/write_netlist.log 2>&1
	$(PYTHON) scripts/scan_chains.py $(SCAN_DIR)/$(DESIGN).v --header $(SCAN_DIR)/scan_chains.svh
	echo +define+DUT=$(DESIGN) +incdir+$(SCAN_DIR) tests/scan/scan_shift_tb.sv $(SCAN_DIR)/$(DESIGN).v $(KIT_MODELS) > $(SCAN_DIR)/files.f
	$(call simulate_netlist,scan_shift_tb,$(SCAN_DIR)/files.f) > $(SCAN_DIR)/scan_sim.log 2>&1 \
	    || { grep -v "^scan chain" $(SCAN_DIR)/scan_sim.log | tail -20; exit 1; }
	@grep "^scan chain" $(SCAN_DIR)/scan_sim.log
	@grep -q "^SCAN SHIFT DONE" $(SCAN_DIR)/scan_sim.log

# FOUR-STATE SIMULATION
# The RTL and the synthesized netlist from X, through both resets, idle
# cycles and a few transfers.
XPROP_NETLIST ?= $(CHECK_BUILD)/synth/$(DESIGN).v
XPROP_DIR ?= $(CHECKS)/xprop

xprop-sim:
	@test -f $(XPROP_NETLIST) || { echo "xprop-sim: no netlist $(XPROP_NETLIST)"; exit 1; }
	@mkdir -p $(XPROP_DIR)
	echo +define+DUT=$(DESIGN) tests/xprop/xprop_tb.sv $(RTL_FILES) $(KIT_MODELS) > $(XPROP_DIR)/rtl.f
	echo +define+DUT=$(DESIGN) tests/xprop/xprop_tb.sv $(XPROP_NETLIST) $(KIT_MODELS) > $(XPROP_DIR)/netlist.f
	$(call simulate_rtl,xprop_tb,$(XPROP_DIR)/rtl.f) > $(XPROP_DIR)/rtl.log 2>&1 \
	    || { tail -20 $(XPROP_DIR)/rtl.log; exit 1; }
	$(call simulate_netlist,xprop_tb,$(XPROP_DIR)/netlist.f) > $(XPROP_DIR)/netlist.log 2>&1 \
	    || { tail -20 $(XPROP_DIR)/netlist.log; exit 1; }
	@grep -H "^xprop" $(XPROP_DIR)/rtl.log $(XPROP_DIR)/netlist.log
	@grep -q "^XPROP DONE" $(XPROP_DIR)/rtl.log && grep -q "^XPROP DONE" $(XPROP_DIR)/netlist.log

# TABLE CONTROLS THROUGH A CORE RESET
# The RTL with core_rst_n falling during gain and drift table writes, from
# 0.2 to 4 ns ahead of a core_clk edge. The tables are kept over the reset,
# so their enables, write enables and addresses must not move before that
# edge.
TABLE_RESET_RTL ?= $(RTL_FILES)
TABLE_RESET_DIR ?= $(CHECKS)/table_reset

table-reset-sim:
	@mkdir -p $(TABLE_RESET_DIR)
	echo tests/table_reset/table_reset_tb.sv $(TABLE_RESET_RTL) $(KIT_MODELS) > $(TABLE_RESET_DIR)/rtl.f
	$(call simulate_rtl,table_reset_tb,$(TABLE_RESET_DIR)/rtl.f) > $(TABLE_RESET_DIR)/rtl.log 2>&1 \
	    || { grep -E "^(table reset|TABLE RESET|ERROR)" $(TABLE_RESET_DIR)/rtl.log | tail -8; exit 1; }
	@grep "^table reset" $(TABLE_RESET_DIR)/rtl.log
	@grep -q "^TABLE RESET PASS" $(TABLE_RESET_DIR)/rtl.log

# HOLD BUFFER AREA
HOLD_DB ?= $(call latest_db,final route grt cts)

hold-area:
	$(call need_db,hold-area,$(HOLD_DB))
	@mkdir -p $(CHECKS)
	ODB_FILE=$(HOLD_DB) $(call layout_check,hold area,$(CHECKS)/hold_area.log,$(call layout_script,scripts/hold_area.tcl))

# FREE CLOCK LEAF SINKS
LEAF_DB ?= $(call latest_db,final route grt cts)
# Slew room is timed on sign-off's slow SPEF of the final stage once it
# exists, on the flow's extraction of a routed stage, else on the placement.
LEAF_STAGE = $(call stage_of,$(LEAF_DB))
LEAF_PARASITICS ?= $(if $(filter final,$(LEAF_STAGE)),$(if $(wildcard $(WD_SIGNOFF_SPEF)),$(WD_SIGNOFF_SPEF),extracted),$(if $(filter route,$(LEAF_STAGE)),extracted,placement))

leaf-sinks:
	$(call need_db,leaf-sinks,$(LEAF_DB))
	@mkdir -p $(CHECKS)
	ODB_FILE=$(LEAF_DB) PARASITICS=$(LEAF_PARASITICS) $(call layout_check,leaf sinks,$(CHECKS)/leaf_sinks.log,$(call layout_script,scripts/leaf_sinks.tcl))

# STATE WRITE DATA SLACK
# Routed stages are extracted, earlier ones estimated from the placement.
WD_DB ?= $(call latest_db,final route grt cts place)
WD_STAGE = $(call stage_of,$(WD_DB))
# The final stage is timed on sign-off's own slow-corner SPEF once it exists.
WD_SIGNOFF_SPEF = $(CHECK_BUILD)/signoff/parasitics/slow_1p08V_125C.spef
WD_PARASITICS ?= $(if $(filter final,$(WD_STAGE)),$(if $(wildcard $(WD_SIGNOFF_SPEF)),$(WD_SIGNOFF_SPEF),extracted),$(if $(filter route,$(WD_STAGE)),extracted,placement))
WD_CLOCK_TREE ?= $(if $(filter place,$(WD_STAGE)),0,1)

wd-slack:
	$(call need_db,wd-slack,$(WD_DB))
	@mkdir -p $(CHECKS)
	ODB_FILE=$(WD_DB) PARASITICS=$(WD_PARASITICS) CLOCK_TREE=$(WD_CLOCK_TREE) \
	    $(call layout_check,wd slack,$(CHECKS)/wd_slack.log,$(call layout_script,scripts/wd_slack.tcl))

# SELF-TEST
# Each check runs once more on a broken copy of its input and must fail.
CHECKS_SELFTEST = $(CHECKS)/selftest

# must_fail NAME,MAKE ARGUMENTS
define must_fail
	@if $(MAKE) --no-print-directory $(2) > $(CHECKS_SELFTEST)/$(1).log 2>&1; then \
	    echo "selftest $(1): passed a broken input"; exit 1; fi
	@echo "selftest $(1): fails on a broken input, as it should"
	@grep -hE "FAIL |ERROR|%|: worst|free sink" $(CHECKS_SELFTEST)/$(1).log | head -2
endef

# break_db BREAK,DATABASE
break_db = BREAK=$(1) ODB_FILE=$(2) BROKEN_FILE=$(CHECKS_SELFTEST)/$(1).odb \
    $(call layout_script,scripts/break_layout.tcl) > $(CHECKS_SELFTEST)/break_$(1).log 2>&1

SELFTESTS = $(addprefix selftest-,scan-sim xprop-sim table-reset-sim hold-area leaf-sinks wd-slack corner-slack)
.PHONY: $(SELFTESTS)
checks-selftest: $(SELFTESTS)
$(SELFTESTS): THREADS = $(CHECK_THREADS)

selftest-scan-sim:
	$(call need_db,$@,$(SCAN_DB))
	@mkdir -p $(CHECKS_SELFTEST)
	$(call break_db,scan,$(SCAN_DB))
	$(call must_fail,scan-sim,scan-sim SCAN_DB=$(CHECKS_SELFTEST)/scan.odb SCAN_DIR=$(CHECKS_SELFTEST)/scan)

selftest-xprop-sim:
	@mkdir -p $(CHECKS_SELFTEST)
	sed -E "/\.Q\((\\\\u_result\.)?res_valid ?\)/,/;/s/\.RESET_B\([^)]*\)/.RESET_B(1'b1)/" $(XPROP_NETLIST) > $(CHECKS_SELFTEST)/xprop.v
	$(call must_fail,xprop-sim,xprop-sim XPROP_NETLIST=$(CHECKS_SELFTEST)/xprop.v XPROP_DIR=$(CHECKS_SELFTEST)/xprop)

# The top's core logic on the asynchronously asserted reset copy
TABLE_RESET_BROKEN = $(CHECKS_SELFTEST)/table_reset_rtl/medlar_dedx.sv

selftest-table-reset-sim:
	@mkdir -p $(dir $(TABLE_RESET_BROKEN))
	sed -E 's/\.(rst_n|core_rst_n)( +)\(core_rst_n_clocked\)/.\1\2(core_rst_n_sync)/' rtl/medlar_dedx.sv > $(TABLE_RESET_BROKEN)
	@if cmp -s rtl/medlar_dedx.sv $(TABLE_RESET_BROKEN); then \
	    echo "selftest table-reset-sim: no core_rst_n_clocked connection to replace"; exit 1; fi
	$(call must_fail,table-reset-sim,table-reset-sim TABLE_RESET_DIR=$(CHECKS_SELFTEST)/table_reset \
	    TABLE_RESET_RTL="$(filter-out rtl/medlar_dedx.sv,$(RTL_FILES)) $(TABLE_RESET_BROKEN)")
	@grep -h "^TABLE RESET FAIL (controls moved" $(CHECKS_SELFTEST)/table-reset-sim.log

selftest-hold-area:
	$(call need_db,$@,$(HOLD_DB))
	@mkdir -p $(CHECKS_SELFTEST)
	$(call break_db,hold,$(HOLD_DB))
	$(call must_fail,hold-area,hold-area HOLD_DB=$(CHECKS_SELFTEST)/hold.odb)

selftest-leaf-sinks:
	$(call need_db,$@,$(LEAF_DB))
	@mkdir -p $(CHECKS_SELFTEST)
	$(call break_db,leaf,$(LEAF_DB))
	$(call must_fail,leaf-sinks,leaf-sinks LEAF_DB=$(CHECKS_SELFTEST)/leaf.odb)
	$(call break_db,slew,$(LEAF_DB))
	$(call must_fail,leaf-sinks,leaf-sinks LEAF_DB=$(CHECKS_SELFTEST)/slew.odb)
	@grep -h "within the slew bound" $(CHECKS_SELFTEST)/leaf-sinks.log
	$(call break_db,straddle,$(LEAF_DB))
	$(call must_fail,leaf-sinks,leaf-sinks LEAF_DB=$(CHECKS_SELFTEST)/straddle.odb)
	@grep -h "pins on both sides of the inner state row" $(CHECKS_SELFTEST)/leaf-sinks.log

selftest-wd-slack:
	$(call need_db,$@,$(WD_DB))
	@mkdir -p $(CHECKS_SELFTEST)
	$(call break_db,wd,$(WD_DB))
	$(call must_fail,wd-slack,wd-slack WD_DB=$(CHECKS_SELFTEST)/wd.odb \
	    WD_PARASITICS=$(WD_PARASITICS) WD_CLOCK_TREE=$(WD_CLOCK_TREE))
	@if [ -f "$(WD_SIGNOFF_SPEF)" ]; then \
	    sed -n '1,/^\*END/p' $(WD_SIGNOFF_SPEF) > $(CHECKS_SELFTEST)/no_wires.spef; \
	    if $(MAKE) --no-print-directory wd-slack WD_PARASITICS=$(CHECKS_SELFTEST)/no_wires.spef \
	        > $(CHECKS_SELFTEST)/wd-slack-wires.log 2>&1; then \
	        echo "selftest wd-slack: passed with no wire parasitics"; exit 1; fi; \
	    grep -h "have no parasitics" $(CHECKS_SELFTEST)/wd-slack-wires.log; \
	    echo "selftest wd-slack: fails with no wire parasitics, as it should"; fi
# FLOW AGAINST SIGN-OFF
# The flow's timing of the final layout on its own corner extraction,
# against sign-off's on sign-off's 20 worst setup endpoints at the slow
# corner and 20 worst hold endpoints at the fast corner, func mode.
CORNER_SLACK_DB ?= $(CHECK_BUILD)/final/$(DESIGN).odb
CORNER_SLACK_SIGNOFF ?= $(CHECK_BUILD)/signoff/timing/func
CORNER_SLACK_DIR ?= $(CHECKS)/corner_slack

# corner_slack CORNER,CHECK
define corner_slack
	CORNER=$(1) MODE=func PARASITICS=corner ODB_FILE=$(CORNER_SLACK_DB) REPORT_FILE=$(CORNER_SLACK_DIR)/func_$(1).rpt \
	    $(call layout_script,scripts/endpoint_slack.tcl) > $(CORNER_SLACK_DIR)/func_$(1).log 2>&1 \
	    || { tail -5 $(CORNER_SLACK_DIR)/func_$(1).log; exit 1; }
	$(PYTHON) scripts/compare_slack.py --signoff $(CORNER_SLACK_SIGNOFF)/$(1)/sta.tsv --check $(2) --count 20 \
	    --flow flow=$(CORNER_SLACK_DIR)/func_$(1).rpt > $(CORNER_SLACK_DIR)/func_$(1)_$(2).txt; \
	    status=$$?; grep "^compare slack" $(CORNER_SLACK_DIR)/func_$(1)_$(2).txt; exit $$status
endef

.PHONY: corner-slack selftest-corner-slack
corner-slack selftest-corner-slack: THREADS = $(CHECK_THREADS)

corner-slack:
	$(call need_db,corner-slack,$(CORNER_SLACK_DB))
	@mkdir -p $(CORNER_SLACK_DIR)
	$(call corner_slack,slow_1p08V_125C,setup)
	$(call corner_slack,fast_1p32V_m40C,hold)

# Sign-off's endpoint tables cut short after their first thousand lines
selftest-corner-slack:
	$(call need_db,$@,$(CORNER_SLACK_DB))
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do mkdir -p $(CHECKS_SELFTEST)/signoff_cut/$$corner; \
	    head -1000 $(CORNER_SLACK_SIGNOFF)/$$corner/sta.tsv > $(CHECKS_SELFTEST)/signoff_cut/$$corner/sta.tsv; done
	$(call must_fail,corner-slack,corner-slack CORNER_SLACK_SIGNOFF=$(CHECKS_SELFTEST)/signoff_cut \
	    CORNER_SLACK_DIR=$(CHECKS_SELFTEST)/corner_slack)
	@grep -h "cut short" $(CHECKS_SELFTEST)/corner-slack.log
