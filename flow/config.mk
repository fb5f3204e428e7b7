FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME = medlar_dedx
export DESIGN_NICKNAME = medlar_dedx
export PLATFORM = ihp-sg13g2

# DESIGN
# The netlist comes from synthesis outside this flow. The root Makefile
# copies it to the flow's results before the first stage.
export VERILOG_FILES =
export SDC_FILE = $(FLOW_DIR)/constraints/layout.sdc

MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist \
         RM_IHPSG13_1P_512x64_c2_bm_bist \
         RM_IHPSG13_1P_512x16_c2_bm_bist \
         RM_IHPSG13_1P_256x48_c2_bm_bist \
         RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# CORNERS
# Note that the SRAM fast views are characterized at -55 C.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# FLOORPLAN
# OUTLINE_MK holds DIE_AREA and CORE_AREA, derived from the synthesis
# report by flow/outline.tcl.
include $(OUTLINE_MK)
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/routing_layers.tcl

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/power_grid.tcl

# Cells keep 10 um off each macro, enough for the pins facing the band
# without eating the 100 um sort channel.
export MACRO_PLACE_HALO = 10 10

# PLACE
# Pins are placed on their edges once a first placement without them shows
# where their cells want to be.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60

# ROUTE
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
