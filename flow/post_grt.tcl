# POWER RECOVERY
# Where RECOVER_POWER_PERCENT is set, cells on paths that keep more than
# the setup margin are slowed where that saves power, and the routes of
# their nets follow. The stock step reports power for one corner only and
# stops where two are loaded, so it stays off.
if {[info exists ::env(RECOVER_POWER_PERCENT)]} {
    global_route -start_incremental
    repair_timing -recover_power $::env(RECOVER_POWER_PERCENT) -setup_margin $::env(SETUP_SLACK_MARGIN)
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
}
