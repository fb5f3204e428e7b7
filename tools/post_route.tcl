# REPAIR ON EXTRACTED WIRES
# Hold into the SRAM data inputs reads up to 0.4 ns worse on extracted
# wires than on the global routes that the last repair saw, so setup, hold
# and limits are repaired once more on the detailed routes, with laypnr's
# own routed repair, which routes its changes and undoes a round that loses.
set rules $::env(RCX_RULES)
# The flow drops HOLD_SLACK_MARGIN before this stage, so its value is
# repeated here.
repair_routed_timing -setup_margin 0 -hold_margin 0.1 -extract_args [list -ext_model_file $rules]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
