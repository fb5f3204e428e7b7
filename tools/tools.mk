# SYNTHESIS
# gatesyn runs tools/synth.tcl: $(call synthesize,DESIGN_JSON,OUT_DIR)
SYNTH_TOOL = gatesyn
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version)
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(THREADS)

# LAYOUT
# laypnr takes OpenROAD's commands and runs the OpenROAD-flow-scripts
# stages in place of openroad. Its databases are read by itself only, so
# other tools get DEF.
LAYOUT_TOOL := $(shell command -v laypnr)
LAYOUT_VERSION := $(shell $(LAYOUT_TOOL) --version)
layout_script = $(LAYOUT_TOOL) -exit -threads $(THREADS) $(1)

# SIMULATION AND EQUIVALENCE
SIMULATOR = poppy
EQUIVALENCE_TOOL = eqcheck
