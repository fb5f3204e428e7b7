# 16-SLOT DERIVATIVE
# medlar_dedx_s16 is the frozen RTL with the three late changes applied in
# order and SLOTS = 16 on its top. It is a level of its own, built by the
# same stages in its own build folder, and s16-TARGET makes TARGET there.
S16 = medlar_dedx_s16
S16_BUILD = $(BUILD)/s16
S16_PATCHES = $(ECO_PATCHES_eco3)
S16_MAKE = $(MAKE) --no-print-directory DESIGN=$(S16) BUILD=$(S16_BUILD) DESIGN_JSON=$(S16_BUILD)/src/design.json

# The derivative keeps the base's die height, so that it fits the same
# channel between its neighbours, and the longer width with which it was
# released, 3,335.04 um.
ifeq ($(DESIGN),$(S16))
DIE_HEIGHT = 790.02
DIE_WIDTH = 3335.04
# Its signal pins stay where release 1.5 placed them (flow/s16_pins.tsv).
export PIN_TABLE = flow/s16_pins.tsv
endif

# Its association region is denser than the base's, and detailed
# placement moved one of its registers 10.5 um, so a group placed at the
# base's 50 um left it 64.4 um from the group, over the floorplan check's
# 60 um. Groups are placed within 45 um of every served register.
ifeq ($(DESIGN),$(S16))
export SPARE_RADIUS = 45
endif

# The derivative's routed sizing stage also takes the drivers of coupled
# nets on the paths that miss under the crosstalk bound (run 17).
# A driver whose buffer finds no free site within the reach takes the
# larger size of its own cell instead, or else the strongest weaker buffer
# that fits, or else the planned buffer within CROSSTALK_BUFFER_FAR_UM. In release 1.3 two state word flops in the sort channel
# (sg13g2_sdfrbpq_1) were left unsized and held five setup endpoints under
# the bound, and a third had room for neither its larger size nor its
# buffer (run 21).
# The stage then mends hold under the bound with delay cells at the data
# pins under the margin, timed on sign-off's extraction. Scan paths from
# the main tree into the channel tap's flops failed by up to 30 ps at the
# fast corner. The margin of 20 ps covers the delay cell's own wires, which
# are not yet routed when the cell is chosen.
ifeq ($(DESIGN),$(S16))
export CROSSTALK_SIZING = 1
export CROSSTALK_MIN_FF = 20
export CROSSTALK_FF_PER_SIZE = 50
export CROSSTALK_BUFFER_REACH_UM = 10
export CROSSTALK_SIZE_FALLBACK = 1
export CROSSTALK_BUFFER_FAR_UM = 20
CROSSTALK_HOLD = 1
CROSSTALK_HOLD_MARGIN_NS = 0.02
CROSSTALK_HOLD_REACH_UM = 20
endif

$(BUILD)/stamps/s16_src: FORCE
	$(call hash_inputs,design.json $(RTL_FILES) $(wildcard tb/*) $(S16_PATCHES) scripts/eco_sources.py,16 $(S16))

$(S16_BUILD)/src/design.json: $(BUILD)/stamps/s16_src
	$(PYTHON) scripts/eco_sources.py --out $(S16_BUILD)/src --slots 16 --top $(S16) $(S16_PATCHES)

# The derivative's design, bench, coverage and mutants on its own RTL, in CI
signoff-ci-s16: $(S16_BUILD)/src/design.json
	signoff run signoff/$(S16).toml -D build=$(S16_BUILD) --only $(CI_SIGNOFF) --out $(BUILD)/ci/s16

s16-%: $(S16_BUILD)/src/design.json FORCE
	+$(S16_MAKE) $*

# WHOLE SIGN-OFF OF THE DERIVATIVE
# Its layout, sign-off and own checks, hand-off views against its sign-off
# and the crosstalk bound, each a step of make signoff.
S16_STEPS = s16-layout s16-signoff-run s16-scan-sim s16-xprop-sim s16-hold-area s16-leaf-sinks s16-wd-slack \
    s16-corner-slack s16-check-floorplan s16-check-final s16-clock-tree \
    s16-handoff s16-handoff-signoff s16-crosstalk
