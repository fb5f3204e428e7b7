set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {2P_512x32 1P_512x64 1P_512x16 1P_256x48 1P_64x64} {
    read_liberty $sram_dir/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(ODB_FILE)

# CONSTRAINTS AND WIRES
# A stage before the tree is timed with ideal clocks, later ones with the
# built tree. PARASITICS is placement, global_routing or a SPEF file.
if {$::env(TREE) eq "built"} {
    set ::clock_tree_built 1
}
if {[file exists $::env(PARASITICS)]} {
    read_spef $::env(PARASITICS)
}
read_sdc $::env(CONSTRAINTS)/$::env(MODE).sdc
if {$::env(TREE) eq "built"} {
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
if {[file exists $::env(PARASITICS)]} {
    read_spef $::env(PARASITICS)
} else {
    estimate_parasitics -$::env(PARASITICS)
}

# CLASSES
# Each class is the worst late path into (or out of) a group of ends.
set srams [get_cells -hierarchical -filter "is_memory == true"]
if {![llength $srams]} {
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend srams [get_cells [string map {\\ ""} [$inst getName]]]
        }
    }
}
set classes [list \
    "SRAM reads" [list -from $srams] \
    "SRAM inputs" [list -to [get_pins -of_objects $srams -filter "direction == input"]] \
    "finder" [list -to [get_pins -hierarchical u_finder.*/D]] \
    "write data" [list -to [get_pins u_state.write_data*/D]] \
    "state other" [list -to [get_pins -hierarchical u_state.*/D]] \
    "slots" [list -to [get_pins -hierarchical u_slots.*/D]] \
    "association" [list -to [get_pins -hierarchical u_assoc.*/D]] \
    "results" [list -to [concat [get_pins -hierarchical u_result.*/D] [get_ports res_*]]] \
    "resets" [list -from [get_ports {core_rst_n link_rst_n}]] \
    "crossings" [list -from [get_clocks link_clk] -to [get_clocks core_clk]] \
    "crossings back" [list -from [get_clocks core_clk] -to [get_clocks link_clk]] \
]
set report [open $::env(REPORT_FILE) w]
puts $report [format "%-16s %8s  %s" class slack "start -> end"]
foreach {label selection} $classes {
    set paths [find_timing_paths {*}$selection -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts $report [format "%-16s %8s  no timed path" $label -]
        continue
    }
    set path [lindex $paths 0]
    puts $report [format "%-16s %8.3f  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
