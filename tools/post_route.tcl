# REPAIR ON EXTRACTED WIRES
# The last repair saw global routes only, and on the extracted detailed
# routes 14 endpoints fell under the hold margin. Setup, hold and limits are
# repaired once more with laypnr's own routed repair, which routes its
# changes and undoes a round that loses. The flow drops HOLD_SLACK_MARGIN
# before this stage, so its value is repeated here.
source [file join [file dirname [info script]] .. flow corner_parasitics.tcl]
set setup_margin $::env(ROUTED_SETUP_MARGIN)
set limit_margin $::env(ROUTED_LIMIT_MARGIN)
set_cut_resistance

# SETUP AND LIMITS AT MAX RC
# The repair extracts one set of parasitics for every corner. Setup, load
# and slew are repaired on the slow corner's, as sign-off times them.
repair_routed_timing -setup_margin $setup_margin -skip_hold \
    -extract_args [list -ext_model_file [corner_rules max $::env(RESULTS_DIR)]] \
    -design_args [list -cap_margin $limit_margin -slew_margin $limit_margin]

# HOLD AT MIN RC
# Hold is repaired on the fast corner's parasitics. The slow corner's read
# the SRAM data inputs up to 0.05 ns better than sign-off at the fast
# corner, which would eat half of the hold margin.
repair_routed_timing -setup_margin $setup_margin -hold_margin 0.1 -skip_design \
    -extract_args [list -ext_model_file [corner_rules min $::env(RESULTS_DIR)]]

# SLACK AT BOTH RC CORNERS
extract_corners [list slow $::env(RESULTS_DIR)/5_2_route_slow.spef fast $::env(RESULTS_DIR)/5_2_route_fast.spef]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
