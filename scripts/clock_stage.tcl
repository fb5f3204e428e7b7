set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# LIBERTY
# Skew, insertion and slack at slow and fast, power at typical as sign-off
# reads it. The SRAM fast views are characterized at -55 C.
switch $corner {
    slow { set cell_view slow_1p08V_125C; set sram_view slow_1p08V_125C }
    fast { set cell_view fast_1p32V_m40C; set sram_view fast_1p32V_m55C }
    typ  { set cell_view typ_1p20V_25C;   set sram_view typ_1p20V_25C }
    default {
        puts "clock stage: unknown corner $corner (slow, fast or typ)"
        exit 1
    }
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
foreach macro {2P_512x32 1P_512x64 1P_512x16 1P_256x48 1P_64x64} {
    read_liberty $sram_dir/RM_IHPSG13_${macro}_c2_bm_bist_$sram_view.lib
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# CONSTRAINTS AND WIRES
# The stage's own estimate: placement after the tree, global routes after
# global routing.
set ::clock_tree_built 1
# The level's mode files (flow/constraints unless CONSTRAINTS names another folder)
if {![info exists ::env(CONSTRAINTS)]} {
    set ::env(CONSTRAINTS) flow/constraints
}
read_sdc $::env(CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -$::env(PARASITICS)

# CLOCK NETWORK
# Followed from each clock port through buffers, inverters and clock gates.
proc area_of {inst} {
    global micron
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}
}

set clocks {core_clk link_clk}
foreach clock $clocks {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts "clock stage: no clock port $clock"
        exit 1
    }
    set pending [list [$port getNet]]
    set seen {}
    set tree {}
    set leaves {}
    set registers {}
    set wire 0.0
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set output ""
            if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
                lappend tree $inst
                set output [$inst findITerm [expr {[string match *inv* [$master getName]] ? "Y" : "X"}]]
            } elseif {[$master findMTerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [$inst findITerm GCLK]
            } else {
                incr sinks
                if {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend registers $iterm
                }
            }
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
        if {$sinks} {
            lappend leaves $sinks
        }
    }
    dict set network $clock [dict create tree $tree leaves $leaves registers $registers]
}

# INSERTION AND SKEW
# Midway between the early and the late arrival of the rising edge, which
# takes the on-chip derates out again.
proc arrival {clock iterm} {
    set pin [sta::db_to_sta_pin $iterm]
    with_output_to_variable text {report_arrival -digits 6 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

foreach clock $clocks {
    set area 0.0
    foreach inst [dict get $network $clock tree] {
        set area [expr {$area + [area_of $inst]}]
    }
    set leaves [dict get $network $clock leaves]
    set histogram {}
    for {set sinks 1} {$sinks <= 8} {incr sinks} {
        lappend histogram "$sinks:[llength [lsearch -all -exact $leaves $sinks]]"
    }
    puts [format "clock stage: %s buffers and inverters %d cells %.1f um2, leaf nets %d (%s)" $clock \
        [llength [dict get $network $clock tree]] $area [llength $leaves] [join $histogram { }]]
    set worst_slew 0.0
    foreach iterm [dict get $network $clock registers] {
        set worst_slew [expr {max($worst_slew, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
    }
    puts [format "clock stage: %s %s worst register clock slew %.1f ps" $clock $corner [expr {$worst_slew * 1e3}]]
    if {$corner eq "typ"} {
        continue
    }
    set times {}
    foreach iterm [dict get $network $clock registers] {
        set time [arrival $clock $iterm]
        if {$time eq ""} {
            puts "clock stage: FAIL $clock register [[$iterm getInst] getName] has no arrival"
            exit 1
        }
        lappend times $time
    }
    set sorted [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock stage: %s %s insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns over %d registers" \
        $clock $corner [lindex $sorted 0] $mean [lindex $sorted end] \
        [expr {[lindex $sorted end] - [lindex $sorted 0]}] [llength $times]]
}

# TIMING
if {$corner ne "typ"} {
    puts [format "clock stage: %s worst setup %.3f ns, worst hold %.3f ns, setup tns %.3f ns" $corner \
        [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]
    exit 0
}

# WORKLOAD POWER ESTIMATE
# Pins that keep their names take the activity of the last sign-off
# workload (transitions a second), the rest what the timer propagates. The
# sign-off file lists one pin a line ahead of its own code.
set annotated 0
if {[info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne ""} {
    set file [open $::env(ACTIVITY)]
    while {[gets $file line] >= 0} {
        if {![string match {set "::so::activity(*} $line]} {
            break
        }
        if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
            puts "clock stage: FAIL unparsed activity line: $line"
            exit 1
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} [regsub {\.([^.]+)$} $name {/\1}]]]
        if {[llength $pin] == 1} {
            set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
            incr annotated
        }
    }
    close $file
}
if {[info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne "" && $annotated < 1000} {
    puts "clock stage: FAIL only $annotated pins matched $::env(ACTIVITY)"
    exit 1
}
puts "clock stage: $annotated pins take the workload's activity"
report_power

# CLOCK NETWORK POWER BY CELL
foreach clock $clocks {
    set names [lmap inst [dict get $network $clock tree] {string map {\\ ""} [$inst getName]}]
    set cells [get_cells $names]
    with_output_to_variable text {report_power -instances $cells -digits 6}
    set by_master {}
    set total 0.0
    foreach line [split $text \n] {
        if {[llength $line] == 5 && [string is double -strict [lindex $line 3]]} {
            set name [lindex $line 4]
            set master [get_property [get_cells [string map {[ \\[ ] \\]} $name]] ref_name]
            dict set by_master $master [expr {[dict exists $by_master $master] ? [dict get $by_master $master] + [lindex $line 3] : [lindex $line 3]}]
            set total [expr {$total + [lindex $line 3]}]
        }
    }
    puts [format "clock stage: %s buffers and inverters %.3f mW (%s)" $clock [expr {$total * 1e3}] \
        [join [lmap {master watts} $by_master {format "%s %.3f" $master [expr {$watts * 1e3}]}] ", "]]
}
