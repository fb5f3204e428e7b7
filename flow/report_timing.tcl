# Placed timing at the slow corner, in func mode, with wires estimated from
# the placement.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {2P_512x32 1P_512x64 1P_512x16 1P_256x48 1P_64x64} {
    read_liberty $sram_dir/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(ODB_FILE)
# The level's mode files (flow/constraints unless CONSTRAINTS names another folder)
if {![info exists ::env(CONSTRAINTS)]} {
    set ::env(CONSTRAINTS) flow/constraints
}
read_sdc $::env(CONSTRAINTS)/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
source flow/check_constraints.tcl

set report $::env(REPORT_FILE)
report_worst_slack -max -digits 3 > $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report

# State write data, which the layout keeps 0.5 ns ahead of the clock
set write_data [get_pins u_state.write_data*/D]
set worst 1e9
foreach pin $write_data {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
}
set channel [open $report a]
puts $channel [format "state write data: %d endpoints, worst setup slack %.3f" [llength $write_data] $worst]
close $channel
report_checks -path_delay max -to $write_data -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
