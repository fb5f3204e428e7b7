set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(CORNER)
set design $::env(DESIGN)

# LIBRARIES OF THE CORNER
# The SRAM fast views are characterized at -55 C.
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro {2P_512x32 1P_512x64 1P_512x16 1P_256x48 1P_64x64} {
    read_liberty $sram_dir/RM_IHPSG13_${macro}_c2_bm_bist_[string map {m40C m55C} $corner].lib
}
read_db $::env(ODB_FILE)

# CONSTRAINTS
# The func constraints without set_driving_cell, which would otherwise
# count the slow buffer's delay into every arc of the model, the clock
# ports too. The port budgets count from the register nearest the mean
# clock arrival, which the SDC picks by the timing it sees, so the SPEF is
# read before the SDC as in sign-off. It is read again after it, because a
# load set later is not timed until the parasitics are read again.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(LIB_FILE)

# SLACK AT THIS CORNER
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
