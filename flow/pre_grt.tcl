# MARGINS FOR THE SIGN-OFF CORNERS
# Sign-off extracts the slow corner with 12% more wire RC than the flow's
# rules. That cost the first routed layout 0.28 ns of setup and put 12
# drivers over their 300 fF limit, so the repairs from global routing on
# keep that much in hand. They are set here, not in the configuration, so
# that placement keeps its own margins.
set ::env(SETUP_SLACK_MARGIN) 0.3
set ::env(CAP_MARGIN) 15
set ::env(SLEW_MARGIN) 15
