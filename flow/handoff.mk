.PHONY: handoff handoff-selftest

# HAND-OFF VIEWS
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SPEF_CORNERS = slow_1p08V_125C fast_1p32V_m40C
FINAL_STAGE = $(BUILD)/final/$(DESIGN)

HANDOFF_NAMES = $(DESIGN).gds $(DESIGN).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).lib) \
    $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(DESIGN)_$(corner).spef) \
    $(DESIGN).v $(DESIGN)_power.v $(DESIGN)_synth.v \
    sdc/func.sdc sdc/shift.sdc sdc/common.sdc
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_NAMES))

# spef_path CORNER: the typical SPEF is kept out of the hand-off
spef_path = $(if $(filter $(1),$(HANDOFF_SPEF_CORNERS)),$(HANDOFF_DIR),$(HANDOFF_WORK))/$(DESIGN)_$(1).spef

handoff: $(HANDOFF_DIR)/check.txt

# LAYOUT AND NETLISTS
$(HANDOFF_DIR)/$(DESIGN).gds: $(FINAL_STAGE).gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN)_synth.v: $(SYNTH_NETLIST)
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_power.v &: \
        $(FINAL_STAGE).odb flow/write_abstract.tcl
	@mkdir -p $(HANDOFF_WORK)
	ODB_FILE=$(FINAL_STAGE).odb LEF_FILE=$(HANDOFF_DIR)/$(DESIGN).lef VERILOG_FILE=$(HANDOFF_DIR)/$(DESIGN).v \
	    POWER_VERILOG_FILE=$(HANDOFF_DIR)/$(DESIGN)_power.v \
	    $(call layout_script,flow/write_abstract.tcl) > $(HANDOFF_WORK)/abstract.log 2>&1 \
	    || (tail -20 $(HANDOFF_WORK)/abstract.log; exit 1)

# CONSTRAINTS
# The modes' SDC go out as the flow reads them. The views are written from
# a copy of the func constraints without set_driving_cell.
$(HANDOFF_DIR)/sdc/%.sdc: flow/constraints/%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_WORK)/sdc/func.sdc: flow/constraints/func.sdc flow/constraints/common.sdc
	@mkdir -p $(dir $@)
	cp $^ $(dir $@)
	sed -i '/set_driving_cell/d' $(dir $@)func.sdc $(dir $@)common.sdc

# TIMING VIEWS
# One session for each corner, because with several corners loaded the
# fast model takes the slow corner's clock-to-output.
$(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_DIR)/$(DESIGN)_%.spef: $(FINAL_STAGE).odb $(HANDOFF_WORK)/sdc/func.sdc flow/write_views.tcl
	@mkdir -p $(HANDOFF_WORK)
	CORNER=$* ODB_FILE=$(FINAL_STAGE).odb SDC_FILE=$(HANDOFF_WORK)/sdc/func.sdc \
	    SPEF_FILE=$(call spef_path,$*) LIB_FILE=$(HANDOFF_DIR)/$(DESIGN)_$*.lib \
	    $(call layout_script,flow/write_views.tcl) > $(HANDOFF_WORK)/views_$*.log 2>&1 \
	    || (tail -20 $(HANDOFF_WORK)/views_$*.log; exit 1)
	@$(call check_sdc_log,$(HANDOFF_WORK)/views_$*.log)

# CHECKS
check_views = DESIGN=$(DESIGN) VIEWS_DIR=$(1) CORNERS="$(HANDOFF_CORNERS)" VIEW_NAMES="$(HANDOFF_NAMES)" \
    DEF_FILE=$(FINAL_STAGE).def WORK_DIR=$(2) sta -no_splash -exit flow/check_views.tcl

$(HANDOFF_DIR)/check.txt: $(HANDOFF_VIEWS) flow/check_views.tcl
	$(call check_views,$(HANDOFF_DIR),$(HANDOFF_WORK)) > $@.log 2>&1 || (cat $@.log; exit 1)
	mv $@.log $@
	@cat $@

# SELF-TEST
# The checks run on copies of the views with one fault each.
handoff-selftest: SELFTEST_DIR = $(HANDOFF_WORK)/selftest
handoff-selftest: $(HANDOFF_DIR)/check.txt
	rm -rf $(SELFTEST_DIR)
	for case in missing corner port die pin; do \
	    mkdir -p $(SELFTEST_DIR)/$$case/sdc; \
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
