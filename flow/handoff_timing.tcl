set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(CORNER)
set mode $::env(MODE)

# LIBRARIES OF THE CORNER
# The SRAM fast views are characterized at -55 C.
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro {2P_512x32 1P_512x64 1P_512x16 1P_256x48 1P_64x64} {
    read_liberty $sram_dir/RM_IHPSG13_${macro}_c2_bm_bist_[string map {m40C m55C} $corner].lib
}
read_db $::env(ODB_FILE)

# CONSTRAINTS AND PARASITICS
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks by the timing it sees, so the SPEF is read before the
# SDC as in sign-off. It is read again after it, because a load set later
# is not timed until the parasitics are read again.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# REPORTS
foreach {side check} {max setup min hold} {
    set report $::env(REPORT_DIR)/${mode}_${corner}_$check.rpt
    set file [open $report w]
    puts $file "revision $::env(REVISION)"
    puts $file "mode $mode"
    puts $file "corner $corner"
    puts $file "check $check"
    puts $file "database $::env(ODB_FILE)"
    puts $file "parasitics $::env(SPEF_FILE)"
    puts $file [format "worst slack %.3f ns" [worst_slack -$side]]
    puts $file ""
    close $file

    report_checks -path_delay $side -group_path_count 50 -endpoint_path_count 1 -format end -digits 3 >> $report
    report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
        -fields {slew cap input_pins fanout} -digits 3 >> $report
}
