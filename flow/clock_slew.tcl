# DRIVERS SIZED ON THE ROUTED BASE
# Two kinds of driver leave the routed repair over a sign-off limit, and
# both are mended here by the next drive strength of the same cell, which
# adds no cell and leaves every other cell in its place.
#
# Clock leaves. The tree is built for a slew of 0.225 ns at the slow corner
# on placement estimates, and the routed leaves land on either side of
# sign-off's typical bound of 150 ps: in run 15 one leaf of seven finder
# registers, on a sg13g2_buf_1, read 151.7 ps. Every clock net whose worst
# clock-pin slew at the typical corner lies over SLEW_BOUND_PS in
# flow/clock_slew_report.tcl's list (REPORT_FILE) gets a stronger buffer.
# The bound stays 10 ps under sign-off's, for the spread between the
# flow's extraction and sign-off's on single nets (run 12).
#
# Loads and slews. The routed repair undoes a round that loses setup or
# hold, and in run 16 it undid all three, which left 12 drivers over their
# Liberty load limit, up to 361 fF against 300 fF in sign-off. Every
# driver over the flow's load limit (the constraints' 268 fF, or the
# Liberty limit where that is lower) or driving a pin over its slew limit
# at the slow corner, on this session's slow extraction, is sized up. A
# sized cell loads its own driver more, so the stage runs twice.
#
# A sized cell is wider: it keeps its place where the sites beside it are
# free, or one site to the left, and otherwise takes the nearest free
# place. Only the sized cells' nets are routed again.
set bound $::env(SLEW_BOUND_PS)

# next_size MASTER: the next drive strength of the same cell, or ""
proc next_size {master} {
    if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> stem size]} {
        return ""
    }
    foreach larger {2 4 8 16} {
        if {$larger > $size && [[ord::get_db] findMaster ${stem}_$larger] ne "NULL"} {
            return ${stem}_$larger
        }
    }
    return ""
}

source [file join [file dirname [info script]] eco_common.tcl]
# The incremental route takes off only the wiring at the sized cells' pins
# and keeps the rest of their nets. Routing whole nets again through the
# crowded sort channel made them longer: one driver went from 349 to
# 640 fF (run 16).
set ::eco_keep_wires 1
eco_start
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set sized [dict create]
set unsized {}

# CLOCK LEAVES OVER THE TYPICAL BOUND
set report [open $::env(REPORT_FILE)]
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
    dict set sized $driver [format "clock %s, %d sinks, %.1f ps typical" $net $sinks $slew]
}
close $report

# DRIVERS OVER THEIR LOAD LIMIT
# The constraints cap every load at 268 fF, 0.9 of the size-1 cells'
# Liberty limit of 300 fF, and the timer reports against the lower of the
# two. A larger cell has a larger Liberty limit, so a driver is sized only
# where its load lies over 0.9 of its own cell's Liberty limit at the slow
# corner, read from the slow library.
set liberty_limit [dict create]
set library [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set cell ""
while {[gets $library line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
        continue
    }
    if {$cell ne "" && ![dict exists $liberty_limit $cell]
            && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)\s*;} $line -> limit]} {
        dict set liberty_limit $cell $limit
    }
}
close $library
if {![dict exists $liberty_limit sg13g2_buf_1]} {
    error "clock slew: no load limit for sg13g2_buf_1 in the slow library"
}
source [file join $::eco_dir corner_parasitics.tcl]
extract_corners [list slow [file rootname $::env(OUT_ODB)]_start_slow.spef]
with_output_to_variable text {report_check_types -max_capacitance -violators -scene slow -digits 4}
set loads 0
foreach line [split $text \n] {
    if {[regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> inst_name pin limit cap slack]} {
        set inst_name [string map {\\ ""} $inst_name]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "clock slew: no cell $inst_name"
        }
        set master [[$inst getMaster] getName]
        if {[dict exists $liberty_limit $master] && $cap <= 0.9 * [dict get $liberty_limit $master]} {
            continue
        }
        if {[dict exists $liberty_limit $master]} {
            set limit [expr {0.9 * [dict get $liberty_limit $master]}]
        }
        incr loads
        if {![dict exists $sized $inst_name]} {
            dict set sized $inst_name [format "load %.1f fF, limit %.1f fF at slow" [expr {$cap * 1e3}] [expr {$limit * 1e3}]]
        }
    } elseif {[regexp {VIOLATED} $line]} {
        error "clock slew: unread line of the load report: $line"
    }
}
puts "clock slew: $loads drivers over their load limit at the slow corner"

# DRIVERS OF PINS OVER THEIR SLEW LIMIT
with_output_to_variable text {report_check_types -max_slew -violators -scene slow -digits 4}
set slews 0
foreach line [split $text \n] {
    if {[regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> inst_name pin limit slew slack]} {
        set inst [$block findInst [string map {\\ ""} $inst_name]]
        if {$inst eq "NULL"} {
            error "clock slew: no cell $inst_name"
        }
        set net [[$inst findITerm $pin] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getName]
                incr slews
                if {![dict exists $sized $driver]} {
                    dict set sized $driver [format "slew %.3f ns, limit %.3f ns at %s, slow" $slew $limit [$inst getName]/$pin]
                }
            }
        }
    } elseif {[regexp {VIOLATED} $line]} {
        error "clock slew: unread line of the slew report: $line"
    }
}
puts "clock slew: $slews pins over their slew limit at the slow corner"

# SIZE UP
set tech_db [ord::get_db]
dict for {name reason} $sized {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "clock slew: no cell $name"
    }
    set from [[$inst getMaster] getName]
    set to [next_size $from]
    if {$to eq "" || [$inst isDoNotTouch]} {
        lappend unsized $name
        puts "clock slew: WARNING $name ($from) has no larger size or is dont_touch: $reason"
        continue
    }
    lassign [$inst getLocation] x y
    dict set ::eco_first $inst [list $x $y]
    if {![$inst swapMaster [$tech_db findMaster $to]]} {
        error "clock slew: $name could not take $to"
    }
    lappend ::eco_new $inst
    puts "clock slew: $name $from -> $to ($reason)"
}

# With nothing to size the routed layout goes on unchanged.
if {![llength $::eco_new]} {
    puts "clock slew: 0 cells sized"
    file copy -force $::env(START_ODB) $::env(OUT_ODB)
    exit
}

# PLACES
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
puts "clock slew: [llength $::eco_new] cells sized"
eco_finish
