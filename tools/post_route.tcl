# REPAIR ON EXTRACTED WIRES
# The last repair saw global routes only, and on the extracted detailed
# routes 14 endpoints fell under the hold margin. Setup, hold and limits are
# repaired once more with laypnr's own routed repair, which routes its
# changes and undoes a round that loses. The flow drops HOLD_SLACK_MARGIN
# before this stage, so its value is repeated here. Setup, load and slew
# keep what sign-off's 12% heavier wires at the slow corner take.
set rules $::env(RCX_RULES)
set setup_margin $::env(ROUTED_SETUP_MARGIN)
set limit_margin $::env(ROUTED_LIMIT_MARGIN)
repair_routed_timing -setup_margin $setup_margin -hold_margin 0.1 -extract_args [list -ext_model_file $rules] \
    -design_args [list -cap_margin $limit_margin -slew_margin $limit_margin]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
