# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name link_clk -period $link_period [get_ports link_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# TEST MODE
# The mode file sets scan_en, 0 in func and 1 in shift. The layout flow
# leaves it free, so that shift paths get hold repair beside func timing.
if {$scan_enable ne "free"} {
    set_case_analysis $scan_enable [get_ports scan_en]
}
# scan_mode is static, 0 in func and 1 in shift. The layout flow leaves it
# free, so that the reset bypass of shift mode is repaired beside func.
if {$scan_mode ne "free"} {
    set_case_analysis $scan_mode [get_ports scan_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set link_edge [at_mean_arrival link_clk]

# Samples and configuration (link_clk)
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$link_edge -max $sample_input_ns $sample_inputs
set_input_delay {*}$link_edge -min 0.0 $sample_inputs
set_output_delay {*}$link_edge -max $sample_output_ns [get_ports smp_ready]
set_output_delay {*}$link_edge -min 0.0 [get_ports smp_ready]

# Seeds (core_clk)
set seed_inputs [get_ports {seed_valid seed_data[*]}]
set_input_delay {*}$core_edge -max $seed_ns $seed_inputs
set_input_delay {*}$core_edge -min 0.0 $seed_inputs
set_output_delay {*}$core_edge -max $seed_ns [get_ports seed_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports seed_ready]

# Results and readback (core_clk)
set_input_delay {*}$core_edge -max $result_ns [get_ports res_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_edge -max $result_ns $result_outputs
set_output_delay {*}$core_edge -min 0.0 $result_outputs

# Test controls, a quarter of each clock's period. scan_en and scan_mode
# reach flops of both clocks, so they are timed against both.
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_edge -max [expr {0.25 * $core_period}] $test_controls
set_input_delay {*}$core_edge -min 0.0 $test_controls
set_input_delay {*}$link_edge -max [expr {0.25 * $link_period}] -add_delay $test_controls
set_input_delay {*}$link_edge -min 0.0 -add_delay $test_controls

# Scan chains, a quarter of the period of the chain's clock. Chains 0 and 1
# shift on link_clk and chains 2 to 15 on core_clk.
set link_scan_inputs [get_ports {scan_in[0] scan_in[1]}]
set link_scan_outputs [get_ports {scan_out[0] scan_out[1]}]
set_input_delay {*}$link_edge -max [expr {0.25 * $link_period}] $link_scan_inputs
set_input_delay {*}$link_edge -min 0.0 $link_scan_inputs
set_output_delay {*}$link_edge -max [expr {0.25 * $link_period}] $link_scan_outputs
set_output_delay {*}$link_edge -min 0.0 $link_scan_outputs

set core_scan_inputs [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_edge -max [expr {0.25 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {0.25 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs

# BOUNDS
# The reset and crossing bounds below hold in every mode. They are one
# period of the fastest functional clock, core_clk, which a level's mode
# files give as bound_ns; the base's is its 8.333 ns period.
if {![info exists bound_ns]} {
    set bound_ns 8.333
}

# RESETS
# core_rst_n is asserted asynchronously and released through u_core_reset,
# so it has no clock. Bound its wire to one core_clk period.
set_max_delay $bound_ns -ignore_clock_latency -from [get_ports core_rst_n]
# The release is resynchronized, so no hold relation to any clock exists.
set_false_path -hold -from [get_ports core_rst_n]
# link_rst_n is asserted asynchronously and released through u_link_reset.
# Its bound is the same core_clk period, the tightest allowed for any bound.
set_max_delay $bound_ns -ignore_clock_latency -from [get_ports link_rst_n]
# The release is resynchronized, so no hold relation to any clock exists.
set_false_path -hold -from [get_ports link_rst_n]

# CROSSINGS BETWEEN CORE_CLK AND LINK_CLK
# The FIFO write pointer (Gray), its words and clear acknowledge, and the
# link side's reset copy enter the core through two-flop synchronizers or
# are read only after one. Keep each such wire within one core_clk period,
# so the bits of a Gray pointer land within one capture cycle of each other.
set_max_delay $bound_ns -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
# The FIFO read pointer (Gray), the clear request and the core side's reset
# copy enter the link domain through two-flop synchronizers. Same bound.
set_max_delay $bound_ns -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
