# SPEED GRADE: PINS
# The grade drops into the base's place, so its hand-off abstract must have
# the base's size and every pin of the base's, with the same direction,
# use, layers and shapes, in the same order. Only the macro's name differs.
# The check reads both abstracts as they stand and builds no stage, so
# f133-handoff and the base's handoff must come first.
# The grade's folder is named here rather than taken from flow/grade.mk, so
# that the check can never write outside BUILD.
PINS_DIR = $(BUILD)/f133
F133_BASE_LEF = $(BUILD)/handoff/$(DESIGN).lef
F133_LEF = $(PINS_DIR)/handoff/medlar_dedx_f133.lef
compare_pins = $(PYTHON) scripts/compare_lef_pins.py --base $(F133_BASE_LEF) --other $(1)

.PHONY: f133-pins f133-pins-selftest
f133-pins:
	@mkdir -p $(PINS_DIR)/checks
	$(call compare_pins,$(F133_LEF)) > $(PINS_DIR)/checks/pins.txt; \
	    status=$$?; cat $(PINS_DIR)/checks/pins.txt; exit $$status

# Copies of the grade's abstract with core_clk moved 10 mm east, res_valid
# renamed and a pin added
f133-pins-selftest: SELFTEST_DIR = $(PINS_DIR)/selftest/pins
f133-pins-selftest: f133-pins
	rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)
	sed -E '/^  PIN core_clk$$/,/^  END core_clk$$/s/RECT +([0-9.]+) ([0-9.]+) ([0-9.]+) /RECT  1\1 \2 1\3 /' \
	    $(F133_LEF) > $(SELFTEST_DIR)/moved.lef
	$(call expect_check_failure,pins_moved,$(call compare_pins,$(SELFTEST_DIR)/moved.lef),FAIL pin core_clk moved)
	sed -E 's/^(  (PIN|END) )res_valid$$/\1res_valid_x/' $(F133_LEF) > $(SELFTEST_DIR)/renamed.lef
	$(call expect_check_failure,pins_renamed,$(call compare_pins,$(SELFTEST_DIR)/renamed.lef),FAIL pin res_valid renamed to res_valid_x)
	sed '/^  SIZE /a\  PIN spare_in\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER Metal3 ;\n        RECT  0 0 0.72 0.2 ;\n    END\n  END spare_in' \
	    $(F133_LEF) > $(SELFTEST_DIR)/added.lef
	$(call expect_check_failure,pins_added,$(call compare_pins,$(SELFTEST_DIR)/added.lef),FAIL pin spare_in added)
