# CONSTRAINT GAPS
# Stops the run on an untimed endpoint, an unclocked register, a loop or a
# port without output delay. The reset inputs have no input delay on
# purpose, since set_max_delay bounds them, so that check is left out.
set constraint_report [file join $::env(REPORTS_DIR) check_setup.txt]
check_setup -verbose -no_output_delay -multiple_clock -no_clock \
    -unconstrained_endpoints -loops -generated_clocks > $constraint_report
if {[file size $constraint_report] > 0} {
    set channel [open $constraint_report r]
    puts [read $channel]
    close $channel
    error "constraints leave gaps, see $constraint_report"
}
