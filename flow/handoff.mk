.PHONY: handoff handoff-selftest

# REVISION
# Every input of the hand-off comes from these variables, so the views of
# another revision are made from its own final stage and synthesized
# netlist. A revision other than base is written to a folder of its own.
HANDOFF_REVISION ?= base
FINAL_STAGE ?= $(BUILD)/final/$(DESIGN)
HANDOFF_ODB ?= $(FINAL_STAGE).odb
HANDOFF_DEF ?= $(FINAL_STAGE).def
HANDOFF_GDS ?= $(FINAL_STAGE).gds
HANDOFF_SYNTH ?= $(SYNTH_NETLIST)
HANDOFF_SDC_DIR ?= $(CONSTRAINTS)
HANDOFF_DIR ?= $(BUILD)/handoff$(if $(filter base,$(HANDOFF_REVISION)),,_$(HANDOFF_REVISION))

# HAND-OFF VIEWS
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SPEF_CORNERS = slow_1p08V_125C fast_1p32V_m40C
HANDOFF_MODES = func shift
HANDOFF_REPORTS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    timing/$(mode)_$(corner)_setup.rpt timing/$(mode)_$(corner)_hold.rpt))

HANDOFF_NAMES = $(DESIGN).gds $(DESIGN).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).lib) \
    $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(DESIGN)_$(corner).spef) \
    $(DESIGN).v $(DESIGN)_power.v $(DESIGN)_synth.v \
    sdc/func.sdc sdc/shift.sdc sdc/common.sdc $(HANDOFF_REPORTS)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_NAMES))

# spef_path CORNER: the typical SPEF is kept out of the hand-off
spef_path = $(if $(filter $(1),$(HANDOFF_SPEF_CORNERS)),$(HANDOFF_DIR),$(HANDOFF_WORK))/$(DESIGN)_$(1).spef

handoff: $(HANDOFF_DIR)/check.txt

# LAYOUT AND NETLISTS
$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_GDS)
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN)_synth.v: $(HANDOFF_SYNTH)
	@mkdir -p $(dir $@)
	cp $< $@

# The abstract writer leaves out the antenna data of a pin that reaches no
# cell, and write_abstract.tcl adds it.
$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_power.v &: \
        $(HANDOFF_ODB) flow/write_abstract.tcl
	@mkdir -p $(HANDOFF_WORK)
	ODB_FILE=$(HANDOFF_ODB) LEF_FILE=$(HANDOFF_DIR)/$(DESIGN).lef VERILOG_FILE=$(HANDOFF_DIR)/$(DESIGN).v \
	    POWER_VERILOG_FILE=$(HANDOFF_DIR)/$(DESIGN)_power.v \
	    $(call layout_script,flow/write_abstract.tcl) > $(HANDOFF_WORK)/abstract.log 2>&1 \
	    || (tail -20 $(HANDOFF_WORK)/abstract.log; exit 1)
	@grep "^antenna" $(HANDOFF_WORK)/abstract.log || true

# CONSTRAINTS
# The modes' SDC go out as the flow reads them. The views are written from
# a copy of the func constraints without set_driving_cell.
$(HANDOFF_DIR)/sdc/%.sdc: $(HANDOFF_SDC_DIR)/%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_WORK)/sdc/func.sdc: $(HANDOFF_SDC_DIR)/func.sdc $(HANDOFF_SDC_DIR)/common.sdc
	@mkdir -p $(dir $@)
	cp $^ $(dir $@)
	sed -i '/set_driving_cell/d' $(dir $@)func.sdc $(dir $@)common.sdc

# PARASITICS AND TIMING VIEWS
# Each corner's SPEF is extracted from the final DEF by OpenROAD, the
# extractor that sign-off uses, with sign-off's scale for the corner. The
# Liberty views take one session for each corner, because with several
# corners loaded the fast model takes the slow corner's clock-to-output;
# each is timed on its corner's SPEF.
define corner_views
$(call spef_path,$(1)): $(HANDOFF_DEF) flow/extract_spef.tcl flow/corner_parasitics.tcl
	@mkdir -p $(HANDOFF_WORK)/rules_$(1) $$(dir $$@)
	CORNER=$(1) DEF_FILE=$(HANDOFF_DEF) RULES_DIR=$(HANDOFF_WORK)/rules_$(1) SPEF_FILE=$$@ \
	    openroad -exit -no_splash -threads $(THREADS) flow/extract_spef.tcl > $(HANDOFF_WORK)/spef_$(1).log 2>&1 \
	    || (tail -20 $(HANDOFF_WORK)/spef_$(1).log; exit 1)
	@grep -q "RCX-0443" $(HANDOFF_WORK)/spef_$(1).log || (echo "no extraction in $(HANDOFF_WORK)/spef_$(1).log"; exit 1)

$(HANDOFF_DIR)/$(DESIGN)_$(1).lib: $(HANDOFF_ODB) $(HANDOFF_WORK)/sdc/func.sdc flow/write_views.tcl $(call spef_path,$(1))
	@mkdir -p $(HANDOFF_WORK)
	CORNER=$(1) DESIGN=$(DESIGN) ODB_FILE=$(HANDOFF_ODB) SDC_FILE=$(HANDOFF_WORK)/sdc/func.sdc \
	    SPEF_FILE=$(call spef_path,$(1)) LIB_FILE=$$@ \
	    $(call layout_script,flow/write_views.tcl) > $(HANDOFF_WORK)/views_$(1).log 2>&1 \
	    || (tail -20 $(HANDOFF_WORK)/views_$(1).log; exit 1)
	@$(call check_sdc_log,$(HANDOFF_WORK)/views_$(1).log)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call corner_views,$(corner))))

# TIMING REPORTS
# Setup and hold of each mode and corner from the final database, with the
# corner's SPEF and the mode's SDC as handed off, one session each.
define timing_reports
$(HANDOFF_DIR)/timing/$(1)_$(2)_setup.rpt $(HANDOFF_DIR)/timing/$(1)_$(2)_hold.rpt &: $(HANDOFF_ODB) \
        $(call spef_path,$(2)) $(HANDOFF_DIR)/sdc/$(1).sdc $(HANDOFF_DIR)/sdc/common.sdc flow/handoff_timing.tcl
	@mkdir -p $(HANDOFF_DIR)/timing $(HANDOFF_WORK)
	MODE=$(1) CORNER=$(2) REVISION=$(HANDOFF_REVISION) ODB_FILE=$(HANDOFF_ODB) \
	    SDC_FILE=$(HANDOFF_DIR)/sdc/$(1).sdc SPEF_FILE=$(call spef_path,$(2)) REPORT_DIR=$(HANDOFF_DIR)/timing \
	    $(call layout_script,flow/handoff_timing.tcl) > $(HANDOFF_WORK)/timing_$(1)_$(2).log 2>&1 \
	    || (tail -20 $(HANDOFF_WORK)/timing_$(1)_$(2).log; exit 1)
	@$(call check_sdc_log,$(HANDOFF_WORK)/timing_$(1)_$(2).log)
	@grep -H "^worst slack" $(HANDOFF_DIR)/timing/$(1)_$(2)_setup.rpt $(HANDOFF_DIR)/timing/$(1)_$(2)_hold.rpt
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call timing_reports,$(mode),$(corner)))))

# CHECKS
# The views check, the antenna check and the check of the SPEF corners
# against the typical extraction all run, and any of them fails the call.
TYPICAL_SPEF = $(call spef_path,typ_1p20V_25C)
check_views = { DESIGN=$(DESIGN) REVISION=$(HANDOFF_REVISION) VIEWS_DIR=$(1) CORNERS="$(HANDOFF_CORNERS)" \
    VIEW_NAMES="$(HANDOFF_NAMES)" DEF_FILE=$(HANDOFF_DEF) WORK_DIR=$(2) sta -no_splash -exit flow/check_views.tcl; \
    views=$$?; $(PYTHON) scripts/check_pin_antenna.py --abstract $(1)/$(DESIGN).lef --def $(HANDOFF_DEF) \
    --lef $(CHECK_LEFS); antenna=$$?; $(PYTHON) scripts/check_spef_corners.py --typical $(TYPICAL_SPEF) \
    --slow $(1)/$(DESIGN)_slow_1p08V_125C.spef --fast $(1)/$(DESIGN)_fast_1p32V_m40C.spef; corners=$$?; \
    test $$views -eq 0 -a $$antenna -eq 0 -a $$corners -eq 0; }

$(HANDOFF_DIR)/check.txt: $(HANDOFF_VIEWS) $(TYPICAL_SPEF) $(HANDOFF_DEF) flow/check_views.tcl \
        scripts/check_pin_antenna.py scripts/check_spef_corners.py
	$(call check_views,$(HANDOFF_DIR),$(HANDOFF_WORK)) > $@.log 2>&1 || (cat $@.log; exit 1)
	mv $@.log $@
	@cat $@

# SELF-TEST
# The checks run on copies of the views with one fault each.
HANDOFF_SELFTEST_CASES = missing corner port die pin antenna gate_area timing rc

handoff-selftest: SELFTEST_DIR = $(HANDOFF_WORK)/selftest
handoff-selftest: $(HANDOFF_DIR)/check.txt
	rm -rf $(SELFTEST_DIR)
	for case in $(HANDOFF_SELFTEST_CASES); do \
	    mkdir -p $(SELFTEST_DIR)/$$case/sdc $(SELFTEST_DIR)/$$case/timing; \
	    for name in $(HANDOFF_NAMES); do ln -s $(abspath $(HANDOFF_DIR))/$$name $(SELFTEST_DIR)/$$case/$$name; done; \
	done
	rm $(SELFTEST_DIR)/missing/$(DESIGN)_fast_1p32V_m40C.spef
	$(call expect_check_failure,missing,$(call check_views,$(SELFTEST_DIR)/missing,$(SELFTEST_DIR)),spef is missing)
	sed -e 's/library ($(DESIGN)_slow_1p08V_125C)/library ($(DESIGN)_fast_1p32V_m40C)/' \
	    $(HANDOFF_DIR)/$(DESIGN)_slow_1p08V_125C.lib > $(SELFTEST_DIR)/slow_as_fast.lib
	mv $(SELFTEST_DIR)/slow_as_fast.lib $(SELFTEST_DIR)/corner/$(DESIGN)_fast_1p32V_m40C.lib
	$(call expect_check_failure,corner,$(call check_views,$(SELFTEST_DIR)/corner,$(SELFTEST_DIR)),not below the slow)
	sed -e 's/pin("res_valid")/pin("res_valid_x")/' $(HANDOFF_DIR)/$(DESIGN)_typ_1p20V_25C.lib \
	    > $(SELFTEST_DIR)/no_port.lib
	mv $(SELFTEST_DIR)/no_port.lib $(SELFTEST_DIR)/port/$(DESIGN)_typ_1p20V_25C.lib
	$(call expect_check_failure,port,$(call check_views,$(SELFTEST_DIR)/port,$(SELFTEST_DIR)),lib lacks port res_valid)
	sed -E 's/^  SIZE ([0-9.]+) BY/  SIZE 100.0 BY/' $(HANDOFF_DIR)/$(DESIGN).lef > $(SELFTEST_DIR)/small.lef
	mv $(SELFTEST_DIR)/small.lef $(SELFTEST_DIR)/die/$(DESIGN).lef
	$(call expect_check_failure,die,$(call check_views,$(SELFTEST_DIR)/die,$(SELFTEST_DIR)),lef is 100.0 by)
	sed '/^  PIN scan_out\[3\]$$/,/^  END scan_out\[3\]$$/d' $(HANDOFF_DIR)/$(DESIGN).lef > $(SELFTEST_DIR)/no_pin.lef
	mv $(SELFTEST_DIR)/no_pin.lef $(SELFTEST_DIR)/pin/$(DESIGN).lef
	$(call expect_check_failure,pin,$(call check_views,$(SELFTEST_DIR)/pin,$(SELFTEST_DIR)),lef lacks pin scan_out)
	sed '/^  PIN seed_data\[14\]$$/,/^  END seed_data\[14\]$$/{/ANTENNA/d}' $(HANDOFF_DIR)/$(DESIGN).lef \
	    > $(SELFTEST_DIR)/no_antenna.lef
	mv $(SELFTEST_DIR)/no_antenna.lef $(SELFTEST_DIR)/antenna/$(DESIGN).lef
	$(call expect_check_failure,antenna,$(call check_views,$(SELFTEST_DIR)/antenna,$(SELFTEST_DIR)),pin seed_data\[14\] has no ANTENNAGATEAREA)
	sed '/^  PIN core_clk$$/,/^  END core_clk$$/s/ANTENNAGATEAREA [0-9.]*/ANTENNAGATEAREA 0.1807/' \
	    $(HANDOFF_DIR)/$(DESIGN).lef > $(SELFTEST_DIR)/small_gate.lef
	mv $(SELFTEST_DIR)/small_gate.lef $(SELFTEST_DIR)/gate_area/$(DESIGN).lef
	$(call expect_check_failure,gate_area,$(call check_views,$(SELFTEST_DIR)/gate_area,$(SELFTEST_DIR)),pin core_clk has ANTENNAGATEAREA 0.1807)
	sed '/^$$/,$$d' $(HANDOFF_DIR)/timing/shift_fast_1p32V_m40C_hold.rpt > $(SELFTEST_DIR)/no_path.rpt
	mv $(SELFTEST_DIR)/no_path.rpt $(SELFTEST_DIR)/timing/timing/shift_fast_1p32V_m40C_hold.rpt
	$(call expect_check_failure,timing,$(call check_views,$(SELFTEST_DIR)/timing,$(SELFTEST_DIR)),shift_fast_1p32V_m40C_hold.rpt has no path)
	ln -sf $(abspath $(HANDOFF_DIR))/$(DESIGN)_slow_1p08V_125C.spef $(SELFTEST_DIR)/rc/$(DESIGN)_fast_1p32V_m40C.spef
	$(call expect_check_failure,rc,$(call check_views,$(SELFTEST_DIR)/rc,$(SELFTEST_DIR)),FAIL fast .* of typical)

# AGAINST SIGN-OFF
# Each hand-off report against sign-off's timing of the same layout, mode
# and corner. The worst slack must lie within 0.05 ns of sign-off's, and
# sign-off's ten worst endpoints are listed with both slacks.
HANDOFF_SIGNOFF ?= $(BUILD)/$(if $(filter base,$(HANDOFF_REVISION)),,$(HANDOFF_REVISION)/)signoff
HANDOFF_SLACK_TOLERANCE ?= 0.05
HANDOFF_SLACK_ENDPOINTS ?= 10
HANDOFF_COMPARE = $(HANDOFF_WORK)/compare

# compare_handoff TIMING_DIR,OUT_DIR: every mode, corner and check, failing once all ran
compare_handoff = status=0; mkdir -p $(2); \
    for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do for check in setup hold; do \
        $(PYTHON) scripts/compare_slack.py --signoff $(HANDOFF_SIGNOFF)/timing/$$mode/$$corner/sta.tsv \
            --flow hand-off=$(1)/$${mode}_$${corner}_$$check.rpt --check $$check --count $(HANDOFF_SLACK_ENDPOINTS) \
            --worst-tolerance $(HANDOFF_SLACK_TOLERANCE) > $(2)/$${mode}_$${corner}_$$check.txt || status=1; \
        grep -H "^compare slack" $(2)/$${mode}_$${corner}_$$check.txt | sed 's|^$(2)/||'; \
    done; done; done; test $$status -eq 0

.PHONY: handoff-signoff handoff-signoff-selftest
handoff-signoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_REPORTS)) scripts/compare_slack.py
	@$(call compare_handoff,$(HANDOFF_DIR)/timing,$(HANDOFF_COMPARE))

# A report cut short after its first group must fail.
handoff-signoff-selftest: SELFTEST_DIR = $(HANDOFF_WORK)/selftest
handoff-signoff-selftest: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_REPORTS)) scripts/compare_slack.py
	rm -rf $(SELFTEST_DIR)/cut
	mkdir -p $(SELFTEST_DIR)/cut
	cp $(HANDOFF_DIR)/timing/*.rpt $(SELFTEST_DIR)/cut/
	head -30 $(HANDOFF_DIR)/timing/func_slow_1p08V_125C_setup.rpt > $(SELFTEST_DIR)/cut/func_slow_1p08V_125C_setup.rpt
	$(call expect_check_failure,cut_report,$(call compare_handoff,$(SELFTEST_DIR)/cut,$(SELFTEST_DIR)/cut_compare),has no setup path to)
