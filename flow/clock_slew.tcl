# CLOCK LEAF DRIVERS SIZED ON THE ROUTED BASE
# The tree is built for a slew of 0.225 ns at the slow corner on placement
# estimates, and the routed leaves land on either side of sign-off's
# typical bound of 150 ps: in run 15 one leaf of seven finder registers,
# on a sg13g2_buf_1, read 151.7 ps. This stage takes every clock net whose
# worst clock-pin slew at the typical corner lies over SLEW_BOUND_PS in
# flow/clock_slew_report.tcl's list (REPORT_FILE) and gives its buffer the
# next drive strength. The bound stays 10 ps under sign-off's, for the
# spread between the flow's extraction and sign-off's on single nets (run
# 12). A sized buffer is one site wider: it keeps its place where the
# site beside it is free and otherwise takes the nearest free place. Only
# the sized buffers' two nets are routed again; no other cell moves.
set bound $::env(SLEW_BOUND_PS)
set next_size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
    sg13g2_buf_8 sg13g2_buf_16}

set report [open $::env(REPORT_FILE)]
set sized {}
set unsized {}
while {[gets $report line] >= 0} {
    if {![regexp {^net (\S+) (\S+) (\S+) (\d+) ([0-9.]+) (\S+)$} $line -> driver master net sinks slew pin]} {
        if {[regexp {^worst } $line]} {
            continue
        }
        error "clock slew: unread line in $::env(REPORT_FILE): $line"
    }
    if {$slew <= $bound} {
        continue
    }
    if {![dict exists $next_size $master]} {
        lappend unsized [list $driver $master $slew]
        continue
    }
    lappend sized [list $driver $master [dict get $next_size $master] $net $sinks $slew]
}
close $report

foreach entry $unsized {
    lassign $entry driver master slew
    puts [format "clock slew: WARNING %s (%s) at %.1f ps has no larger size" $driver $master $slew]
}

# With nothing over the bound the routed layout goes on unchanged.
if {![llength $sized]} {
    puts "clock slew: 0 buffers sized"
    file copy -force $::env(START_ODB) $::env(OUT_ODB)
} else {
    source [file join [file dirname [info script]] eco_common.tcl]
    eco_start
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]

    # SIZE UP
    set tech_db [ord::get_db]
    foreach entry $sized {
        lassign $entry driver from to net sinks slew
        set inst [$block findInst $driver]
        if {$inst eq "NULL"} {
            error "clock slew: no cell $driver"
        }
        set master [$tech_db findMaster $to]
        if {$master eq "NULL"} {
            error "clock slew: no master $to"
        }
        lassign [$inst getLocation] x y
        dict set ::eco_first $inst [list $x $y]
        if {![$inst swapMaster $master]} {
            error "clock slew: [$inst getName] could not take $to"
        }
        lappend ::eco_new $inst
        # Both nets of the buffer are routed again.
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend ::eco_touched [$iterm getNet]
            }
        }
        puts [format "clock slew: %s %s -> %s on %s (%d sinks, %.1f ps)" [$inst getName] $from $to $net $sinks $slew]
    }

    # PLACES
    # Each sized buffer keeps its place where the wider cell fits there or
    # one site to the left, and otherwise takes the nearest free place.
    eco_free_rows [expr {30 * $micron}]
    foreach inst $::eco_new {
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set site_width [lindex [dict get $::eco_rows $y] 1]
        set place ""
        foreach candidate [list $x [expr {$x - $site_width}]] {
            foreach gap [dict get $::eco_gaps $y] {
                lassign $gap start end
                if {$place eq "" && $candidate >= $start && $candidate + $width <= $end} {
                    set place $candidate
                }
            }
        }
        if {$place ne ""} {
            eco_take_site $inst $place $y
        } else {
            set site [eco_nearest_site $width $x $y]
            if {![llength $site]} {
                error "clock slew: no free place for [$inst getName]"
            }
            eco_take_site $inst {*}[lrange $site 0 1]
        }
    }
    eco_finish
}
