set core_period 8.333
set link_period 10.0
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

# STATE WRITE DATA (CORE_CLK)
# A later change puts about 20 more gates on every path into the state
# write data registers (WD), so the layout must leave them 0.5 ns of setup
# slack. The extra uncertainty on their clock pins makes repair keep it, and
# it stays out of the sign-off constraints.
set_clock_uncertainty -setup 0.75 [get_pins u_state.write_data*/CLK]

# LOAD LIMIT
# Sign-off extracts the slow corner with 12% more wire capacitance than the
# flow's extraction, and two long channel nets at 272 fF in the flow read
# 303 fF there. The flow holds every driver to 300 / 1.12 = 268 fF, so that
# the routed repair sees such a net as a violation and buffers it.
set_max_capacitance 0.268 [current_design]
