# MARGINS FOR THE SIGN-OFF CORNERS
# Sign-off extracts the slow corner with 12% more wire RC than the flow's
# rules. Its setup slack came out 0.28 ns and 0.41 ns below the flow's on
# the two routed layouts, and 12 drivers went over their 300 fF limit, so
# the repairs from global routing on keep 0.5 ns and 15% in hand. They are
# set here, not in the configuration, so that placement keeps its own.
set ::env(SETUP_SLACK_MARGIN) 0.5
set ::env(CAP_MARGIN) 15
set ::env(SLEW_MARGIN) 15
