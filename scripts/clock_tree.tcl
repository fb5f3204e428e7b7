set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set failures {}

proc fail {text} {
    global failures
    puts "clock tree: $text"
    lappend failures $text
}

# LIBERTY
# The SRAM fast views are characterized at -55 C.
switch $corner {
    slow {
        set cell_view slow_1p08V_125C
        set sram_view slow_1p08V_125C
    }
    typ {
        set cell_view typ_1p20V_25C
        set sram_view typ_1p20V_25C
    }
    fast {
        set cell_view fast_1p32V_m40C
        set sram_view fast_1p32V_m55C
    }
    default {
        puts "clock tree: unknown corner $corner (slow, typ or fast)"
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

# PARASITICS AND CONSTRAINTS
# The SPEF is read once before the constraints, whose port budgets ask for
# clock arrivals, and once after, because the timer keeps the net models it
# built for those arrivals and the constraints' loads would not reach them.
foreach file [list $::env(SPEF_FILE) $::env(POWER_TABLE)] {
    if {![file readable $file]} {
        puts "clock tree: no file $file"
        exit 1
    }
}
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
# The level's mode files (flow/constraints unless CONSTRAINTS names another folder)
if {![info exists ::env(CONSTRAINTS)]} {
    set ::env(CONSTRAINTS) flow/constraints
}
read_sdc $::env(CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# CLOCK NETWORK
# Followed from each clock port through buffers, inverters and clock gates.
# Every other load is a sink.
proc area_of {inst} {
    global micron
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}
}

proc is_gate {master} {
    expr {[$master findMTerm GCLK] ne "NULL"}
}

set clocks {core_clk link_clk}
set clocked {}
foreach clock $clocks {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts "clock tree: no clock port $clock"
        exit 1
    }
    set pending [list [$port getNet]]
    set seen {}
    set tree {}
    set gates {}
    set leaves {}
    set registers {}
    set srams {}
    set others {}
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
            set pin [[$iterm getMTerm] getName]
            set output ""
            if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
                lappend tree $inst
                set output [$inst findITerm [expr {[string match *inv* [$master getName]] ? "Y" : "X"}]]
            } elseif {[is_gate $master] && $pin eq "CLK"} {
                lappend gates $inst
                set output [$inst findITerm GCLK]
            } else {
                incr sinks
                if {[$master isBlock]} {
                    lappend srams $iterm
                } elseif {$pin eq "CLK"} {
                    lappend registers $iterm
                    dict set clocked $inst $clock
                } else {
                    lappend others $iterm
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
    dict set network $clock [dict create tree $tree gates $gates leaves $leaves \
        registers $registers srams $srams others $others]
}

# Every flop must hang on one of the two trees.
set loose {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_gate $master] || [$master findMTerm CLK] eq "NULL"} {
        continue
    }
    if {![dict exists $clocked $inst]} {
        lappend loose [$inst getName]
    }
}
if {[llength $loose]} {
    fail "FAIL [llength $loose] registers on no clock network, first [lrange $loose 0 4]"
}

# The SPEF must cover every clock net, which an ECO's layout can break.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text \n] {
    dict set unannotated [string trim $line] 1
}
set bare {}
foreach clock $clocks {
    if {[dict exists $unannotated $clock]} {
        lappend bare $clock
    }
    foreach inst [concat [dict get $network $clock tree] [dict get $network $clock gates]] {
        foreach iterm [$inst getITerms] {
            set driver "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal] && [dict exists $unannotated $driver]} {
                lappend bare $driver
            }
        }
    }
}
if {[llength $bare]} {
    fail "FAIL [llength $bare] clock nets without parasitics in $::env(SPEF_FILE), first [lrange $bare 0 4]"
}

# ARRIVALS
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

# Clock cells from a sink's leaf up to the root port
proc leaf_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength $chain] < 64} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        lappend chain $inst
        set net "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                set net [$input getNet]
                break
            }
        }
    }
    return $chain
}

proc describe_sink {clock corner label iterm time} {
    set chain [leaf_chain $iterm]
    set leaf [lindex $chain 0]
    lassign [$leaf getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "clock tree: %s %s %s register %s at %.3f ns, leaf %s (%s) at %.1f %.1f um, %d clock cells to the root" \
        $clock $corner $label [string map {\\ ""} [[$iterm getInst] getName]] $time \
        [string map {\\ ""} [$leaf getName]] [[$leaf getMaster] getName] [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] [llength $chain]]
}

proc spread {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

# FIGURES
foreach clock $clocks {
    foreach group {registers srams} {
        set times {}
        set missing {}
        set earliest ""
        set latest ""
        foreach iterm [dict get $network $clock $group] {
            set time [arrival $clock $iterm]
            if {$time eq ""} {
                lappend missing "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            } else {
                lappend times $time
                if {$earliest eq "" || $time < [lindex $earliest 1]} {
                    set earliest [list $iterm $time]
                }
                if {$latest eq "" || $time > [lindex $latest 1]} {
                    set latest [list $iterm $time]
                }
            }
        }
        if {[llength $missing]} {
            fail "FAIL $clock $corner [llength $missing] $group clock pins without an arrival, first [lrange $missing 0 4]"
        }
        if {[llength $times]} {
            lassign [spread $times] least mean most
            puts [format "clock tree: %s %s %s insertion min %.3f mean %.3f max %.3f ns over %d pins" \
                $clock $corner [string trimright $group s] $least $mean $most [llength $times]]
            if {$group eq "registers"} {
                set skew [expr {$most - $least}]
                set register_mean($clock) $mean
                puts [format "clock tree: %s %s register skew %.3f ns" $clock $corner $skew]
                describe_sink $clock $corner earliest {*}$earliest
                describe_sink $clock $corner latest {*}$latest
                if {$clock eq "core_clk" && $corner eq "slow" && [info exists ::env(MAX_SKEW_NS)]
                        && $skew > $::env(MAX_SKEW_NS)} {
                    fail [format "FAIL core_clk slow register skew %.3f ns over %.3f ns" $skew $::env(MAX_SKEW_NS)]
                }
            }
        } elseif {$group eq "registers"} {
            fail "FAIL $clock $corner no timed register clock pins"
        } else {
            puts "clock tree: $clock $corner sram insertion none, no SRAM clock pins on this clock"
        }
    }

    # DEPTH
    # Clock cells (buffers, inverters and gates) from each register up to
    # the port
    set depths {}
    foreach iterm [dict get $network $clock registers] {
        dict incr depths [llength [leaf_chain $iterm]]
    }
    set levels [lsort -integer [dict keys $depths]]
    if {[llength $levels]} {
        set cell_spread [expr {[lindex $levels end] - [lindex $levels 0]}]
        puts [format "clock tree: %s clock cells from root to register %d to %d, spread %d (%s)" $clock \
            [lindex $levels 0] [lindex $levels end] $cell_spread \
            [join [lmap level $levels {string cat $level ":" [dict get $depths $level]}] " "]]
        if {$clock eq "core_clk" && [info exists ::env(MAX_CELL_SPREAD)] && $cell_spread > $::env(MAX_CELL_SPREAD)} {
            fail "FAIL core_clk registers lie $cell_spread clock cells apart in depth, over $::env(MAX_CELL_SPREAD)"
        }
    }

    foreach kind {tree gates} {
        set area 0.0
        set masters {}
        foreach inst [dict get $network $clock $kind] {
            set area [expr {$area + [area_of $inst]}]
            dict incr masters [[$inst getMaster] getName]
        }
        set label [expr {$kind eq "tree" ? "buffers and inverters" : "clock gates"}]
        puts [format "clock tree: %s %s %d cells %.1f um2 (%s)" $clock $label \
            [llength [dict get $network $clock $kind]] $area \
            [join [lmap {name count} [lsort -stride 2 $masters] {string cat $name " " $count}] ", "]]
    }

    set leaves [dict get $network $clock leaves]
    set histogram {}
    set over 0
    for {set sinks 1} {$sinks <= 8} {incr sinks} {
        lappend histogram "$sinks:[llength [lsearch -all -exact $leaves $sinks]]"
    }
    foreach sinks $leaves {
        if {$sinks > 8} {
            incr over
        }
    }
    puts "clock tree: $clock leaf nets [llength $leaves], sinks per leaf [join $histogram { }], over 8: $over"
    set others [dict get $network $clock others]
    if {[llength $others]} {
        puts "clock tree: $clock [llength $others] sinks that are no clock pins, first\
            [lmap iterm [lrange $others 0 4] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]"
    }
}

# SRAM CLOCK ADVANCES
# Each planned advance against the built one, the mean register arrival
# less the pin's, at the slow corner for which the table was derived
if {[info exists ::env(SRAM_ADVANCE_TABLE)] && $corner eq "slow"} {
    set tolerance $::env(ADVANCE_TOLERANCE_NS)
    if {![file readable $::env(SRAM_ADVANCE_TABLE)] || ![info exists register_mean(core_clk)]} {
        puts "clock tree: no table $::env(SRAM_ADVANCE_TABLE) or no core_clk register arrival"
        exit 1
    }
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set macros [string map {\\ ""} [$inst getName]] $inst
        }
    }
    set table [open $::env(SRAM_ADVANCE_TABLE)]
    set planned 0
    while {[gets $table line] >= 0} {
        if {[string match "#*" $line] || [string match "pin\t*" $line]} {
            continue
        }
        set fields [split $line \t]
        set advance [lindex $fields 6]
        if {[llength $fields] != 8 || ![string is double -strict $advance]} {
            puts "clock tree: unparsed line in $::env(SRAM_ADVANCE_TABLE): $line"
            exit 1
        }
        lassign [split [lindex $fields 0] /] instance pin
        if {![dict exists $macros $instance] || [[dict get $macros $instance] findITerm $pin] eq "NULL"} {
            fail "FAIL SRAM clock pin [lindex $fields 0] of the advance table is not in the layout"
            continue
        }
        set time [arrival core_clk [[dict get $macros $instance] findITerm $pin]]
        if {$time eq ""} {
            fail "FAIL SRAM clock pin [lindex $fields 0] has no core_clk arrival"
            continue
        }
        set built [expr {$register_mean(core_clk) - $time}]
        puts [format "clock tree: sram advance %s planned %.2f built %.3f ns" [lindex $fields 0] $advance $built]
        if {$advance > 0.0} {
            incr planned
            if {abs($built - $advance) > $tolerance} {
                fail [format "FAIL sram advance of %s built %.3f ns, planned %.2f ns, over %.2f ns apart" \
                    [lindex $fields 0] $built $advance $tolerance]
            }
        }
    }
    close $table
    if {!$planned} {
        fail "FAIL no planned advance in $::env(SRAM_ADVANCE_TABLE)"
    }
}

# WORKLOAD POWER
# Sign-off's table names instances without escapes.
set table [open $::env(POWER_TABLE)]
set header [split [gets $table] \t]
set name_column [lsearch -exact $header instance]
set power_column [lsearch -exact $header total_w]
if {$name_column < 0 || $power_column < 0} {
    puts "clock tree: $::env(POWER_TABLE) has no instance and total_w columns"
    exit 1
}
set power {}
set total 0.0
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    set watts [lindex $fields $power_column]
    if {![string is double -strict $watts]} {
        puts "clock tree: unparsed line in $::env(POWER_TABLE): $line"
        exit 1
    }
    dict set power [lindex $fields $name_column] $watts
    set total [expr {$total + $watts}]
}
close $table
if {$total <= 0.0} {
    puts "clock tree: no power in $::env(POWER_TABLE)"
    exit 1
}
puts [format "clock tree: workload power %.3f mW from %s" [expr {1e3 * $total}] $::env(POWER_TABLE)]
set network_watts 0.0
foreach clock $clocks {
    foreach kind {tree gates} {
        set share($kind) 0.0
        set absent {}
        foreach inst [dict get $network $clock $kind] {
            set name [string map {\\ ""} [$inst getName]]
            if {![dict exists $power $name]} {
                lappend absent $name
                continue
            }
            set share($kind) [expr {$share($kind) + [dict get $power $name]}]
        }
        if {[llength $absent]} {
            fail "FAIL [llength $absent] $clock cells not in the power table, first [lrange $absent 0 4]"
        }
    }
    set clock_watts [expr {$share(tree) + $share(gates)}]
    set network_watts [expr {$network_watts + $clock_watts}]
    puts [format "clock tree: %s power %.3f mW (buffers and inverters %.3f, gates %.3f), %.1f%% of the workload" \
        $clock [expr {1e3 * $clock_watts}] [expr {1e3 * $share(tree)}] [expr {1e3 * $share(gates)}] \
        [expr {100.0 * $clock_watts / $total}]]
}
puts [format "clock tree: clock network power %.3f mW, %.1f%% of the workload" \
    [expr {1e3 * $network_watts}] [expr {100.0 * $network_watts / $total}]]

# RESULT
if {[llength $failures]} {
    puts "clock tree: FAIL"
    exit 1
}
