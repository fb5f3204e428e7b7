FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME ?= medlar_dedx
export DESIGN_NICKNAME ?= $(DESIGN_NAME)
export PLATFORM = ihp-sg13g2

# DESIGN
# The netlist comes from synthesis outside this flow. The root Makefile
# copies it to the flow's results before the first stage.
export VERILOG_FILES =
# CONSTRAINTS names the level's folder of mode files.
CONSTRAINTS_DIR = $(abspath $(or $(CONSTRAINTS),$(FLOW_DIR)/constraints))
export SDC_FILE = $(CONSTRAINTS_DIR)/layout.sdc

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

# Tie cells are shared by flow/tie_cells.tcl, at up to 8 loads each, ahead
# of the floorplan and again by place after each global placement, so the
# flow's own one-cell-per-load repair stays off.
export SKIP_REPAIR_TIE_FANOUT = 1
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/tie_cells.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_hook.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/power_grid.tcl
export POST_PDN_TCL = $(FLOW_DIR)/power_check.tcl

# Cells keep 10 um off each macro, enough for the pins facing the band
# without eating the 100 um sort channel.
export MACRO_PLACE_HALO = 10 10

# PLACE
# Pins are placed on their edges once a first placement without them shows
# where their cells want to be. Both global placements keep the state
# update in the sort channel and every other unit out of it. After the
# second, each interface's port registers are moved beside its pins.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/sort_channel.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/global_place_hook.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60

# ROUTE
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# STAGES AFTER PLACEMENT
# CTS
# The tree is built from the pin in the ST1/ST2 gap, and the sort channel
# gets a tap and tree of its own first (flow/clock_channel.tcl). Leaves take
# up to 8 sinks, the kit's fanout limit, within 60 um, which is less than
# the inner state row's height, so no leaf spans the row. The slew aim of
# 0.225 ns at the slow corner is the loosest that kept the typical corner's
# clock pins within sign-off's 150 ps (run 11). On the base with spares
# one routed leaf read 151.7 ps (run 15), so the routed layout's clock
# buffers over 140 ps at the typical corner get the next drive strength
# before the final stage (flow/clock_slew.tcl, run 16).
# Leaves are driven by sg13g2_buf_1 and trunk buffers stand up to 600 um
# apart, as on the speed grade. Left to choose, the builder drove up to two
# fifths of the leaves with sg13g2_buf_2 and repeated the trunks every
# 151 um, 26 to 35 cells deep, and the mended RTL's base drew 57.5 mW
# against the 57.0 mW goal; with both the clock network fell from 10.87 to
# 9.31 mW (run 27). The specification's clocking section gives the reasons.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 600 \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_slew 0.225 \
    -sink_clustering_buffer sg13g2_buf_1
# Setup margin of the repair behind the tree. The repair after global
# routing keeps 0.5 ns (flow/pre_grt.tcl) and the routed repair on the
# corner extraction ROUTED_SETUP_MARGIN. At 0.5 ns behind the tree the
# repair sized up about 5,700 cells for paths that sign-off read 0.3 ns
# above zero, at 0.25 mW of workload power (run 27).
export CTS_SETUP_MARGIN = 0.3
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl

# Port budgets count from the tree's mean arrival, which exists only once
# the tree is built. Timing is therefore repaired in the hook, after the
# constraints are read again. SDC_FILE is unset by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export LAYOUT_SDC = $(CONSTRAINTS_DIR)/layout.sdc

# The SRAM inputs need 0.1 ns of hold margin at both corners to pass
# sign-off, and the flops get the same.
export HOLD_SLACK_MARGIN = 0.1

# GLOBAL ROUTE AND DETAILED ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl
# The base's workload power lies close to its locked goal, which the layout
# of the mended RTL missed by 0.46 mW at +0.70 ns of setup slack, so after
# global routing the cells of paths that keep more than the setup margin
# are slowed where that saves power (flow/post_grt.tcl, run 26).
ifeq ($(DESIGN_NAME),medlar_dedx)
export RECOVER_POWER_PERCENT = 100
endif
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Setup and hold are repaired once more on the extracted detailed routes,
# setup and limits on the slow corner's parasitics and hold on the fast
# one's, both extracted as sign-off does (flow/corner_parasitics.tcl). The
# setup margin covers the spread between the two extractions, derived in
# run 10.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/../tools/post_route.tcl
export ROUTED_SETUP_MARGIN ?= 0.1
export ROUTED_LIMIT_MARGIN ?= 15

# SPEED GRADE
# The 133 MHz grade's own tree and clock settings
ifeq ($(DESIGN_NAME),medlar_dedx_f133)
include $(FLOW_DIR)/f133_config.mk
endif

# FILL
# Decap cells break rule M1.b, so the rows get plain fill cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
