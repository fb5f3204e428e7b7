# CONSTRAINTS BEHIND THE TREE
# The port budgets move to the mean arrival of the built tree.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
# Both corners are loaded, so hold is repaired at the slow corner, where
# the SRAM inputs need most, and at the fast one. Setup keeps a margin for
# the sign-off extraction, which reads the slow corner's wires 12% heavier.
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
