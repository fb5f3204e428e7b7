set core_period 40.0
set link_period 40.0
# The reset and crossing bounds hold in every mode.
set bound_ns 7.5
set scan_enable 1
set scan_mode 1

# Every port takes a quarter of the 40 ns shift period.
set sample_input_ns 10.0
set sample_output_ns 10.0
set seed_ns 10.0
set result_ns 10.0

source [file join [file dirname [info script]] common.sdc]
