# gatesyn tools/synth_module.tcl TOP OUT_FILE THREADS FILES...
# Synthesis of a late change's added logic alone, with the cells and
# register rules of the design's own synthesis, for the netlist ECO.
set files [lassign $argv top out_file threads]
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $threads
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set_dont_use {sg13g2_sdfrbp* sg13g2_sdfbbp* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$files
link_design
create_clock -name core_clk -period 8.333 [get_ports clk]
synthesize
write_netlist -flat -noattr $out_file
report_cell_usage -flat
