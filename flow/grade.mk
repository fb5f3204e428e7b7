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
LEVEL_INPUTS = flow/f133_config.mk flow/f133_pre_cts.tcl flow/f133_post_cts.tcl flow/f133_sram_advance.tsv
endif

$(BUILD)/stamps/f133_src: FORCE
	$(call hash_inputs,design.json $(RTL_FILES) $(wildcard tb/*) $(F133_PATCHES) scripts/eco_sources.py,12 7.5 $(F133))

$(F133_BUILD)/src/design.json: $(BUILD)/stamps/f133_src
	$(PYTHON) scripts/eco_sources.py --out $(F133_BUILD)/src --slots 12 --top $(F133) --period 7.5 \
	    --constraints $(F133_CONSTRAINTS) $(F133_PATCHES)

# The grade's design, bench, coverage and mutants on its own RTL, in CI
signoff-ci-f133: $(F133_BUILD)/src/design.json
	signoff run signoff/$(F133).toml -D build=$(F133_BUILD) --only $(CI_SIGNOFF) --out $(BUILD)/ci/f133

f133-%: $(F133_BUILD)/src/design.json FORCE
	+$(F133_MAKE) $*
