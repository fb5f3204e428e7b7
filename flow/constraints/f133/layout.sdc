set core_period 7.5
set link_period 10.0
set bound_ns 7.5
set scan_enable free
set scan_mode free

set sample_input_ns 4.0
set sample_output_ns 4.5
set seed_ns 3.0
set result_ns 3.3

source [file join [file dirname [info script]] common.sdc]

# TEST MODE
# scan_mode is left free only to time core_rst_n and link_rst_n through the
# reset bypass. It is static in every mode, so no path starts at it.
set_false_path -from [get_ports scan_mode]

# STATE WRITE DATA
# The base keeps 0.5 ns more setup on the state write data registers for
# the third change's gates. The grade's RTL already holds that change, so
# it keeps no such reserve.

# LOAD LIMIT
# Sign-off extracts the slow corner with 12% more wire capacitance than the
# flow's extraction. As on the base, every driver is held to
# 300 / 1.12 = 268 fF, so that the routed repair buffers such a net.
set_max_capacitance 0.268 [current_design]
