# HOLD UNDER THE CROSSTALK BOUND
# The sized layout is timed as the crosstalk bound times it, on sign-off's
# extraction (SLOW_SPEF, FAST_SPEF) with the coupling counted twice on late
# and not at all on early paths, at the slow and the fast corner. Each
# endpoint whose hold slack lies under CROSSTALK_HOLD_MARGIN_NS gets the
# least delay cell at its data pin that brings it over the margin in both
# corners while setup under the bound, without CRPR credit, stays over it
# too. The cell takes a free site within CROSSTALK_HOLD_REACH_UM of the pin,
# and its name starts with hold, as the hold-buffer count expects.
# The derivative's failures were scan paths from a flop on the main tree
# into one on the sort channel's tap, whose longer clock path gains the
# most under the bound (run 21).
#
# The router's own extraction reads 425 pF of coupling on the derivative
# where sign-off's reads 267 pF, and under the bound it failed 2,960 hold
# endpoints that sign-off's SPEF passes, so it is not used here.
source [file join [file dirname [info script]] eco_common.tcl]
set ::eco_keep_wires 1
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set spef_of [dict create slow $::env(SLOW_SPEF) fast $::env(FAST_SPEF)]
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {2P_512x32 1P_512x64 1P_512x16 1P_256x48 1P_64x64} {
    read_liberty -corner slow $sram_dir/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/RM_IHPSG13_${macro}_c2_bm_bist_fast_1p32V_m55C.lib
}
read_db $::env(START_ODB)

# CONSTRAINTS AND PARASITICS
# The func constraints of sign-off, whose port budgets follow the timing
# they see, so the SPEF is read before them and again after.
dict for {corner spef} $spef_of {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
if {[info exists ::env(CONSTRAINTS)]} {
    read_sdc [file join $::env(CONSTRAINTS) func.sdc]
} else {
    read_sdc [file join $::eco_dir constraints func.sdc]
}
set_propagated_clock [all_clocks]
dict for {corner spef} $spef_of {
    read_spef -corner $corner $spef
}
source $platform/setRC.tcl
source $::eco_dir/routing_layers.tcl
remove_fillers
global_route -start_incremental

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set margin $::env(CROSSTALK_HOLD_MARGIN_NS)
set reach [expr {$::env(CROSSTALK_HOLD_REACH_UM) * $micron}]
set delay_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}


proc path_slack {side pin corner} {
    set path [find_timing_paths -path_delay $side -to $pin -scenes $corner]
    if {$path eq ""} {
        return 1e9
    }
    return [get_property $path slack]
}

# endpoint_slacks PIN: {hold at slow, hold at fast, setup at slow}, setup
# with no CRPR credit, as the bound gives none to coupling on the common path
proc endpoint_slacks {pin} {
    set slacks [list [path_slack min $pin slow] [path_slack min $pin fast]]
    set ::sta_crpr_enabled 0
    lappend slacks [path_slack max $pin slow]
    set ::sta_crpr_enabled 1
    return $slacks
}

proc hold_failures {margin} {
    set endpoints [dict create]
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
            -endpoint_path_count 1 -sort_by_slack] {
        set pin [get_property $path_end endpoint]
        set name [get_full_name $pin]
        if {![dict exists $endpoints $name]} {
            dict set endpoints $name [list $pin [get_property $path_end slack]]
        }
    }
    return $endpoints
}

# summary LABEL: worst slack under the bound, and the hold endpoints under the margin
proc summary {label margin} {
    set ::sta_crpr_enabled 0
    set setup [worst_slack -max -scene slow]
    set ::sta_crpr_enabled 1
    puts [format "crosstalk hold: %s, bound hold slow %.3f ns, fast %.3f ns, setup slow %.3f ns without CRPR, %d hold endpoints under %.3f ns" \
        $label [worst_slack -min -scene slow] [worst_slack -min -scene fast] $setup [dict size [hold_failures $margin]] $margin]
}

# DELAY CELL AT A DATA PIN
proc insert_delay {iterm master name} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    set inner [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $inner
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $inner
    return $inst
}

proc remove_delay {iterm inst} {
    set net [[$inst findITerm A] getNet]
    set inner [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $inner
}

# BOUND
dict for {corner spef} $spef_of {
    read_spef -corner $corner -max -coupling_reduction_factor 2.0 $spef
    read_spef -corner $corner -min -coupling_reduction_factor 0.0 $spef
}
summary before $margin

# CURE
set failures [hold_failures $margin]
if {[dict size $failures] > 200} {
    error "crosstalk hold: [dict size $failures] endpoints under the margin, more than a cure by delay cells should take"
}
set added {}
set left {}
dict for {name entry} $failures {
    lassign $entry pin slack
    lassign [endpoint_slacks $pin] hold_slow hold_fast setup
    set inst_name [string map {\\ ""} [file dirname $name]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        lappend left $name
        puts [format "crosstalk hold: WARNING %s is a port, hold %.3f / %.3f ns" $name $hold_slow $hold_fast]
        continue
    }
    set iterm [$inst findITerm [file tail $name]]
    set chosen ""
    foreach cell $delay_cells {
        set trial [insert_delay $iterm [[ord::get_db] findMaster $cell] hold_crosstalk_[llength $added]]
        lassign [endpoint_slacks $pin] trial_slow trial_fast trial_setup
        if {min($trial_slow, $trial_fast) >= $margin && $trial_setup >= $margin} {
            set chosen $trial
            break
        }
        remove_delay $iterm $trial
    }
    if {$chosen eq ""} {
        lappend left $name
        puts [format "crosstalk hold: WARNING %s needs more than %s, hold %.3f / %.3f ns, setup %.3f ns" \
            $name [lindex $delay_cells end] $hold_slow $hold_fast $setup]
        continue
    }
    lappend added [list $chosen $iterm $name]
    lappend ::eco_new $chosen
    dict set ::eco_first $chosen [$chosen getLocation]
    puts [format "crosstalk hold: %s gets %s (%s), hold slow %.3f -> %.3f, fast %.3f -> %.3f, setup %.3f -> %.3f ns" \
        $name [$chosen getName] $cell $hold_slow $trial_slow $hold_fast $trial_fast $setup $trial_setup]
}

if {![llength $added]} {
    puts "crosstalk hold: 0 delay cells added, [llength $left] endpoints left"
    file copy -force $::env(START_ODB) $::env(OUT_ODB)
    exit
}

# PLACES
# The sort channel is crowded, so a cell with no free site within reach is
# taken out again and its endpoint listed.
eco_free_rows [expr {30 * $micron}]
foreach entry $added {
    lassign $entry inst iterm name
    lassign [$inst getLocation] x y
    set site [eco_nearest_site [[$inst getMaster] getWidth] $x $y]
    if {![llength $site] || [lindex $site 2] > $reach} {
        set ::eco_new [lsearch -all -inline -not -exact $::eco_new $inst]
        remove_delay $iterm $inst
        lappend left $name
        puts "crosstalk hold: WARNING no free site for the delay cell of $name within reach"
        continue
    }
    eco_take_site $inst {*}[lrange $site 0 1]
}
if {![llength $::eco_new]} {
    puts "crosstalk hold: 0 delay cells added, [llength $left] endpoints left"
    file copy -force $::env(START_ODB) $::env(OUT_ODB)
    exit
}
puts "crosstalk hold: [llength $::eco_new] delay cells added, [llength $left] endpoints left"
eco_finish
