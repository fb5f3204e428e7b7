# HAND-OFF PARASITICS
# One corner's SPEF of the final layout, extracted from its DEF by OpenROAD,
# the extractor that sign-off uses. The router's own extractor reads short
# nets heavier and long nets lighter than sign-off's from the same rules
# (run 12), which a single scale cannot take out, so the hand-off views
# and reports are timed on this SPEF instead. The kit's rules are scaled by
# sign-off's own factors for the corner, and the cuts take the technology
# LEF's resistance, as in sign-off.
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach macro {2P_512x32 1P_512x64 1P_512x16 1P_256x48 1P_64x64} {
    read_lef $sram_dir/RM_IHPSG13_${macro}_c2_bm_bist.lef
}
read_def $::env(DEF_FILE)

source flow/corner_parasitics.tcl
set ::rc_scale $::rc_scale_signoff
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [corner_rules [rc_of $::env(CORNER)] $::env(RULES_DIR)]
write_spef $::env(SPEF_FILE)
