set core_period 8.333
set link_period 10.0
set scan_enable free
set scan_mode 0

set sample_input_ns 4.0
set sample_output_ns 4.5
set seed_ns 3.0
set result_ns 3.3

source [file join [file dirname [info script]] common.sdc]
