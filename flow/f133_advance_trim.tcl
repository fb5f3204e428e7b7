source [file join [file dirname [info script]] eco_common.tcl]
eco_start
set block [ord::get_db_block]
read_spef -corner slow $::env(SLOW_SPEF)

# ARRIVALS AT THE SLOW CORNER
proc rise_arrival {iterm} {
    set pin [sta::db_to_sta_pin $iterm]
    with_output_to_variable text {report_arrival -scene slow -digits 6 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc register_mean {} {
    set sum 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL" || [$master findMTerm Q] eq "NULL"} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL"} {
            continue
        }
        set time [rise_arrival $clock]
        if {$time ne ""} {
            set sum [expr {$sum + $time}]
            incr count
        }
    }
    expr {$sum / $count}
}

# PLANNED ADVANCES
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [string map {\\ ""} [$inst getName]] $inst
    }
}
set planned {}
set table [open $::env(SRAM_ADVANCE_TABLE)]
while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string match "pin\t*" $line]} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 8 || ![string is double -strict [lindex $fields 6]]} {
        error "advance trim: unparsed line in $::env(SRAM_ADVANCE_TABLE): $line"
    }
    if {[lindex $fields 6] > 0.0} {
        lassign [split [lindex $fields 0] /] instance pin
        if {![dict exists $macros $instance]} {
            error "advance trim: no macro $instance"
        }
        lappend planned [list [dict get $macros $instance] $pin [lindex $fields 6]]
    }
}
close $table

# TRIM
# A pin clocked more than TRIM_NS earlier than planned gets a chain of
# sg13g2_buf_1 between its own leaf driver and the pin, as many as come
# nearest the plan. Each buffer delays it by about 0.1 ns at the slow
# corner on sign-off's extraction (0.093 to 0.102 ns on the grade), so a
# pin less than 0.05 ns early takes none, since one buffer would leave it
# later than the check's 0.05 ns the other way. One buffer alone left CB0
# 0.065 ns early once the sort channel was clocked with the main tree,
# since its excess had grown to 0.158 ns.
set mean [register_mean]
set buffer_delay 0.1
set trimmed 0
set added 0
foreach entry $planned {
    lassign $entry inst pin advance
    set iterm [$inst findITerm $pin]
    set built [expr {$mean - [rise_arrival $iterm]}]
    set excess [expr {$built - $advance}]
    puts [format "advance trim: %s/%s planned %.2f built %.3f ns" [string map {\\ ""} [$inst getName]] $pin $advance $built]
    set count [expr {round($excess / $buffer_delay)}]
    if {$excess <= $::env(TRIM_NS) || $count == 0} {
        continue
    }
    set leaf_net [$iterm getNet]
    set driver ""
    foreach candidate [$leaf_net getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver $candidate
        }
    }
    lassign [[$driver getInst] getLocation] x y
    $iterm disconnect
    lappend ::eco_touched $leaf_net
    set source $leaf_net
    for {set index 0} {$index < $count} {incr index} {
        set buffer [eco_add_inst [[ord::get_db] findMaster sg13g2_buf_1] advance_trim_$added [list $x $y]]
        set net [odb::dbNet_create $block advance_trim_net_$added]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $net
        lappend ::eco_touched $net
        set source $net
        incr added
    }
    $iterm connect $source
    puts [format "advance trim: %s/%s takes %d buffer(s)" [string map {\\ ""} [$inst getName]] $pin $count]
    incr trimmed
}
puts "advance trim: $trimmed SRAM clock pins take $added buffers"
if {$trimmed} {
    eco_finish
} else {
    filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
    global_connect
    write_db $::env(OUT_ODB)
}
