.PHONY: crosstalk crosstalk-eco2 crosstalk-eco3 crosstalk-selftest

# REVISION
# The revision follows the hand-off's variables (HANDOFF_REVISION,
# FINAL_STAGE), so each revision is bounded on its own database, SPEF and
# sign-off tables, and written to a folder of its own.
CROSSTALK_ODB ?= $(HANDOFF_ODB)
CROSSTALK_SPEF_DIR ?= $(HANDOFF_DIR)
CROSSTALK_SDC_DIR ?= $(HANDOFF_DIR)/sdc
CROSSTALK_SIGNOFF ?= $(HANDOFF_SIGNOFF)/timing
CROSSTALK_DIR ?= $(BUILD)/crosstalk$(if $(filter base,$(HANDOFF_REVISION)),,_$(HANDOFF_REVISION))
CROSSTALK_WORK = $(CROSSTALK_DIR)/work

# SESSIONS
# One session for each mode and corner. Setup is bounded at the slow
# corner only, hold at both.
CROSSTALK_MODES = func shift
CROSSTALK_CORNERS = slow_1p08V_125C fast_1p32V_m40C
CROSSTALK_CHECKS_slow_1p08V_125C = setup hold
CROSSTALK_CHECKS_fast_1p32V_m40C = hold
CROSSTALK_ENDPOINTS ?= 100
CROSSTALK_LIST ?= 20
CROSSTALK_REPORTS = $(foreach mode,$(CROSSTALK_MODES),$(foreach corner,$(CROSSTALK_CORNERS), \
    $(CROSSTALK_DIR)/$(mode)_$(corner).rpt))

# crosstalk_session MODE,CORNER,SPEF,REPORT,WORK
crosstalk_session = MODE=$(1) CORNER=$(2) REVISION=$(HANDOFF_REVISION) CHECKS="$(CROSSTALK_CHECKS_$(2))" \
    ENDPOINT_LIMIT=$(CROSSTALK_ENDPOINTS) ODB_FILE=$(CROSSTALK_ODB) SDC_FILE=$(CROSSTALK_SDC_DIR)/$(1).sdc \
    SPEF_FILE=$(3) REPORT_FILE=$(4) WORK_DIR=$(5) PYTHON=$(PYTHON) $(call layout_script,flow/crosstalk_bound.tcl)

define crosstalk_report
$(CROSSTALK_DIR)/$(1)_$(2).rpt: $(CROSSTALK_ODB) $(CROSSTALK_SPEF_DIR)/$(DESIGN)_$(2).spef $(CROSSTALK_SDC_DIR)/$(1).sdc \
        $(CROSSTALK_SDC_DIR)/common.sdc flow/crosstalk_bound.tcl scripts/crosstalk_nets.py
	@mkdir -p $(CROSSTALK_WORK)
	$(call crosstalk_session,$(1),$(2),$(CROSSTALK_SPEF_DIR)/$(DESIGN)_$(2).spef,$$@.new,$(CROSSTALK_WORK)) \
	    > $(CROSSTALK_WORK)/$(1)_$(2).log 2>&1 || (tail -20 $(CROSSTALK_WORK)/$(1)_$(2).log; exit 1)
	@$(call check_sdc_log,$(CROSSTALK_WORK)/$(1)_$(2).log)
	mv $$@.new $$@
	@grep "^crosstalk bound" $(CROSSTALK_WORK)/$(1)_$(2).log
endef
$(foreach mode,$(CROSSTALK_MODES),$(foreach corner,$(CROSSTALK_CORNERS), \
    $(eval $(call crosstalk_report,$(mode),$(corner)))))

# SUMMARY
# crosstalk_summarize REPORT_DIR
crosstalk_summarize = $(PYTHON) scripts/crosstalk_summary.py --revision $(HANDOFF_REVISION) --reports $(1) \
    --signoff $(CROSSTALK_SIGNOFF) --modes $(CROSSTALK_MODES) --count $(CROSSTALK_LIST) \
    $(foreach corner,$(CROSSTALK_CORNERS),--corner $(corner)=$(subst $(space),$(comma),$(CROSSTALK_CHECKS_$(corner))))

crosstalk: $(CROSSTALK_DIR)/summary.txt

$(CROSSTALK_DIR)/summary.txt: $(CROSSTALK_REPORTS) scripts/crosstalk_summary.py $(wildcard $(CROSSTALK_SIGNOFF)/*/*/sta.tsv)
	$(call crosstalk_summarize,$(CROSSTALK_DIR)) > $@.new || (cat $@.new; exit 1)
	mv $@.new $@
	@cat $@

# ECO REVISIONS
crosstalk-eco2: eco2-layout
	$(MAKE) --no-print-directory crosstalk HANDOFF_REVISION=eco2 FINAL_STAGE=$(BUILD)/eco2/final/$(DESIGN) \
	    HANDOFF_SYNTH=$(BUILD)/eco2/synth/$(DESIGN).v

crosstalk-eco3: eco3-layout
	$(MAKE) --no-print-directory crosstalk HANDOFF_REVISION=eco3 FINAL_STAGE=$(BUILD)/eco3/final/$(DESIGN) \
	    HANDOFF_SYNTH=$(BUILD)/eco3/synth/$(DESIGN).v

# SELF-TEST
# The session must refuse a SPEF with every coupling capacitor taken out,
# and the summary a report cut short or a missing sign-off table.
crosstalk-selftest: SELFTEST_DIR = $(CROSSTALK_WORK)/selftest
crosstalk-selftest: $(CROSSTALK_REPORTS) $(CROSSTALK_SPEF_DIR)/$(DESIGN)_slow_1p08V_125C.spef \
        flow/crosstalk_bound.tcl scripts/crosstalk_nets.py scripts/crosstalk_summary.py
	rm -rf $(SELFTEST_DIR)
	mkdir -p $(SELFTEST_DIR)/cut $(SELFTEST_DIR)/no_signoff
	awk '/^\*CAP/ { cap = 1 } /^\*(RES|INDUC|END)/ { cap = 0 } !(cap && NF == 4)' \
	    $(CROSSTALK_SPEF_DIR)/$(DESIGN)_slow_1p08V_125C.spef > $(SELFTEST_DIR)/no_coupling.spef
	$(call expect_check_failure,no_coupling,$(call crosstalk_session,func,slow_1p08V_125C,$(SELFTEST_DIR)/no_coupling.spef,$(SELFTEST_DIR)/no_coupling.rpt,$(SELFTEST_DIR)),crosstalk bound: .*no_coupling.spef holds no coupling capacitance)
	cp $(CROSSTALK_REPORTS) $(SELFTEST_DIR)/cut/
	sed '/^check hold/,$$d' $(CROSSTALK_DIR)/func_slow_1p08V_125C.rpt > $(SELFTEST_DIR)/cut/func_slow_1p08V_125C.rpt
	$(call expect_check_failure,cut_report,$(call crosstalk_summarize,$(SELFTEST_DIR)/cut),func_slow_1p08V_125C.rpt has no end line)
	$(call expect_check_failure,no_signoff,$(call crosstalk_summarize,$(CROSSTALK_DIR)) --signoff $(SELFTEST_DIR)/no_signoff,no sign-off table)
