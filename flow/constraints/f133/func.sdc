set core_period 7.5
set link_period 10.0
# The reset and crossing bounds are one core_clk period. Port budgets keep
# the base's absolute figures, since the neighbours' launch and capture
# times do not scale with this clock.
set bound_ns 7.5
set scan_enable 0
set scan_mode 0

set sample_input_ns 4.0
set sample_output_ns 4.5
set seed_ns 3.0
set result_ns 3.3

source [file join [file dirname [info script]] common.sdc]
