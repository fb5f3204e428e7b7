set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set needed [expr {[info exists ::env(WD_NEEDED_NS)] ? $::env(WD_NEEDED_NS) : 0.5}]

# SLOW CORNER
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {2P_512x32 1P_512x64 1P_512x16 1P_256x48 1P_64x64} {
    read_liberty $sram_dir/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(ODB_FILE)

# CONSTRAINTS
# Sign-off's func constraints, with the clocks propagated once a tree exists.
set ::clock_tree_built $::env(CLOCK_TREE)
# The level's mode files (flow/constraints unless CONSTRAINTS names another folder)
if {![info exists ::env(CONSTRAINTS)]} {
    set ::env(CONSTRAINTS) flow/constraints
}
read_sdc $::env(CONSTRAINTS)/func.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl

# PARASITICS
if {$::env(PARASITICS) eq "placement"} {
    estimate_parasitics -placement
} elseif {$::env(PARASITICS) eq "extracted"} {
    # The slow corner's own extraction, as in sign-off. It reaches the timer
    # only through a SPEF file. Read directly, it left every wire without
    # parasitics.
    source flow/corner_parasitics.tcl
    close [file tempfile spef .spef]
    extract_corner slow_1p08V_125C $spef $spef.rules
    read_spef $spef
    file delete -force $spef $spef.rules
} else {
    read_spef $::env(PARASITICS)
}

# Outputs left open (the spare gates) count as unannotated drivers, though
# they have no wire to annotate.
proc open_outputs {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
                incr count
            }
        }
    }
    return $count
}

# A few drivers (ports, tie cells) have no wire. Many more means that the
# parasitics did not reach the timer, and the slack would be too good.
if {$::env(PARASITICS) ne "placement"} {
    with_output_to_variable annotation {report_parasitic_annotation}
    if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
        puts "wd slack: no parasitic annotation report"
        exit 1
    }
    set unannotated [expr {$unannotated - [open_outputs]}]
    if {$unannotated > 500} {
        puts "wd slack: $unannotated drivers have no parasitics"
        exit 1
    }
}

# STATE WRITE DATA
set endpoints [get_pins -quiet u_state.write_data*/D]
if {![llength $endpoints]} {
    puts "wd slack: no state write data registers in $::env(ODB_FILE)"
    exit 1
}
set paths [find_timing_paths -path_delay max -to $endpoints -endpoint_path_count 1 \
    -group_path_count [llength $endpoints] -sort_by_slack]
if {[llength $paths] != [llength $endpoints]} {
    puts "wd slack: [llength $paths] of [llength $endpoints] endpoints are timed"
    exit 1
}
set worst [lindex $paths 0]
set short 0
foreach path $paths {
    if {[get_property $path slack] < $needed} {
        incr short
    }
}

# RESULT
puts [format "wd slack: worst %.3f ns at %s (need %.1f), %d of %d endpoints under" \
    [get_property $worst slack] [get_full_name [get_property $worst endpoint]] $needed $short [llength $paths]]
report_checks -path_delay max -to [get_property $worst endpoint] -digits 3
if {$short} {
    puts "wd slack: FAIL"
    exit 1
}
