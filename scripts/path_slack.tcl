set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {2P_512x32 1P_512x64 1P_512x16 1P_256x48 1P_64x64}
set corner $::env(CORNER)
set mode $::env(MODE)

# ONE CORNER
# A session holds one corner, as sign-off times them. The SRAM fast views
# are characterized at -55 C.
switch $corner {
    slow_1p08V_125C { set sram_corner slow_1p08V_125C }
    fast_1p32V_m40C { set sram_corner fast_1p32V_m55C }
    default { error "path slack: unknown corner $corner" }
}
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
    read_liberty $sram_dir/RM_IHPSG13_${macro}_c2_bm_bist_$sram_corner.lib
}
read_db $::env(ODB_FILE)

# PARASITICS AND CONSTRAINTS
# Sign-off's SPEF of the corner. The port budgets count from the register
# nearest the mean clock arrival, which the SDC picks by the timing it
# sees, so the SPEF is read before the SDC as in sign-off, and again after
# it for the loads that the SDC sets.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
# The level's mode files (flow/constraints unless CONSTRAINTS names another folder)
if {![info exists ::env(CONSTRAINTS)]} {
    set ::env(CONSTRAINTS) flow/constraints
}
read_sdc $::env(CONSTRAINTS)/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# ENDPOINT GROUPS
# ENDPOINTS holds name=pattern pairs separated by semicolons; each pattern
# names register data pins. A group that matches no timed pin fails.
set status 0
foreach entry [split $::env(ENDPOINTS) ";"] {
    lassign [split $entry =] name pattern
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
        puts "path slack: $name matches no pin ($pattern)"
        set status 1
        continue
    }
    set setup ""
    set hold ""
    foreach delay {max min} {
        foreach path [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$delay eq "max" && ($setup eq "" || $slack < $setup)} {
                set setup $slack
            }
            if {$delay eq "min" && ($hold eq "" || $slack < $hold)} {
                set hold $slack
            }
        }
    }
    if {$setup eq "" || $hold eq ""} {
        puts "path slack: $name has no timed path"
        set status 1
        continue
    }
    puts [format "path slack: %-28s %-16s %4d pins  setup %7.3f  hold %7.3f" $name $corner [llength $pins] $setup $hold]
}
exit $status
