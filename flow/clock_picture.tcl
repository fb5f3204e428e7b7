set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach macro {2P_512x32 1P_512x64 1P_512x16 1P_256x48 1P_64x64} {
    read_lef $sram_dir/RM_IHPSG13_${macro}_c2_bm_bist.lef
}
read_def $::env(DEF_FILE)

# Clock wires alone, over the cells and macros.
set options {}
foreach layer {Metal1 TopMetal1 TopMetal2} {
    lappend options -display_option [list Layers/$layer false]
}
foreach kind {Signal Power Ground Reset} {
    lappend options -display_option [list Nets/$kind false]
}
lappend options -display_option [list "Instances/Physical/Fill cell" false]
save_image -width 3000 {*}$options $::env(IMAGE_FILE)
