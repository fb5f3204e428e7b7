set core_period 8.333
set link_period 10.0
set scan_enable free
set scan_mode 0

set sample_input_ns 4.0
set sample_output_ns 4.5
set seed_ns 3.0
set result_ns 3.3

source [file join [file dirname [info script]] common.sdc]

# STATE WRITE DATA (CORE_CLK)
# A later change puts about 20 more gates on every path into the state
# write data registers (WD), so the layout must leave them 0.5 ns of setup
# slack. The extra uncertainty on their clock pins makes repair keep it, and
# it stays out of the sign-off constraints.
set_clock_uncertainty -setup 0.75 [get_pins u_state.write_data*/CLK]
