# gatesyn tools/synth_spares.tcl TOP OUT_FILE THREADS CELLS FILES...
# Synthesis of a metal-only change's logic from the spare cell types alone.
set files [lassign $argv top out_file threads cells]
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $threads
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set_dont_use {*}
unset_dont_use [split $cells ,]
set_design_rules -same_polarity

read_rtl -top $top {*}$files
link_design
synthesize
write_netlist -flat -noattr $out_file
report_cell_usage -flat
