# DRIVERS SIZED ON THE ROUTED LAYOUT
# Two kinds of driver leave the routed repair over a sign-off limit, and
# both are mended here by the next drive strength of the same cell, which
# adds no cell and leaves every other cell in its place. A level that sets
# CROSSTALK_SIZING also has its weak drivers of coupled nets sized, or
# buffered where the cell has no size strong enough (below). Where such a
# buffer finds no free site nearby, a level that sets
# CROSSTALK_SIZE_FALLBACK gives the driver the largest size of its own that
# fits near its place.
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

# next_size MASTER [LEAST]: the next drive strength of the same cell, or
# the first one of at least LEAST, or the largest there is; "" if none
proc next_size {master {least 0}} {
    if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> stem size]} {
        return ""
    }
    set found ""
    foreach larger {2 4 8 16} {
        if {$larger > $size && [[ord::get_db] findMaster ${stem}_$larger] ne "NULL"} {
            set found ${stem}_$larger
            if {$larger >= $least} {
                break
            }
        }
    }
    return $found
}

# sized_place INST: {x y distance} of the place a sized cell takes, its own
# or one site to the left where the sites beside it are free, or else the
# nearest free place; "" if none
proc sized_place {inst} {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set site_width [lindex [dict get $::eco_rows $y] 1]
    foreach candidate [list $x [expr {$x - $site_width}]] {
        foreach gap [dict get $::eco_gaps $y] {
            lassign $gap start end
            if {$candidate >= $start && $candidate + $width <= $end} {
                return [list $candidate $y [expr {$x - $candidate}]]
            }
        }
    }
    return [eco_nearest_site $width $x $y]
}

# size_in_place INST NEED REASON: gives a driver without room for its
# buffer the size of its own cell that comes nearest to NEED, placed as the
# other sized cells within the same reach, and tells whether it did. The
# state word flops in the sort channel (sg13g2_sdfrbpq_1) take
# sg13g2_sdfrbpq_2, which is one site wider (run 21).
proc size_in_place {inst need reason} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set from [[$inst getMaster] getName]
    set to [next_size $from $need]
    if {$to eq ""} {
        return 0
    }
    lassign [$inst getLocation] x y
    eco_free_site $inst
    $inst swapMaster [[ord::get_db] findMaster $to]
    set place [sized_place $inst]
    if {![llength $place] || abs([lindex $place 2]) > $::env(CROSSTALK_BUFFER_REACH_UM) * $micron} {
        $inst swapMaster [[ord::get_db] findMaster $from]
        eco_take_site $inst $x $y
        return 0
    }
    dict set ::eco_first $inst [list $x $y]
    eco_take_site $inst {*}[lrange $place 0 1]
    lappend ::eco_new $inst
    puts "clock slew: [$inst getName] $from -> $to, no free site for a buffer ($reason)"
    return 1
}

# weaker_buffer BUFFER DRIVE X Y: {buffer site} of the strongest buffer
# weaker than BUFFER, yet stronger than the driver's own DRIVE, that has a
# free site within reach of {X Y}; {} if none. In release 1.3 the state
# word flop u_state.state_word[8] had room neither for sg13g2_sdfrbpq_2 nor
# for its size-8 buffer, but a size-4 one fitted 4 um from its pin (run 21).
proc weaker_buffer {buffer drive x y} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    foreach size {8 4 2} {
        if {$size >= [drive_of $buffer] || $size <= $drive} {
            continue
        }
        set master [[ord::get_db] findMaster sg13g2_buf_$size]
        set site [eco_nearest_site [$master getWidth] $x $y]
        if {[llength $site] && [lindex $site 2] <= $::env(CROSSTALK_BUFFER_REACH_UM) * $micron} {
            return [list sg13g2_buf_$size $site]
        }
    }
    return {}
}

# drive_of MASTER: its drive strength, the number after the last underscore
proc drive_of {master} {
    if {![regexp {_(\d+)$} $master -> size]} {
        return 0
    }
    return $size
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
set strength [dict create]
set driven [dict create]
set to_buffer [dict create]
set buffered 0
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

# DRIVERS BEHIND THE CROSSTALK BOUND
# A level that sets CROSSTALK_SIZING is timed at the slow corner with its
# coupling counted twice on late paths and not at all on early ones, as the
# crosstalk bound does. Each net with at least CROSSTALK_MIN_FF of coupling
# whose driver misses setup under it gets a stronger driver, since
# weak drivers on long coupled wires lose the most (run 17). The driver
# takes at least one drive strength for each CROSSTALK_FF_PER_SIZE of its
# net's capacitance under the bound (the coupling counted twice), since one
# step a round left a size-2 buffer on 390 fF.
# A driver as strong as that already is left alone: a size-2 buffer put
# behind an sg13g2_inv_16 on scan_en cost 2 ns of setup.
if {[info exists ::env(CROSSTALK_SIZING)] && [string is true -strict $::env(CROSSTALK_SIZING)]} {
    set spef [file rootname $::env(OUT_ODB)]_start_slow.spef
    set nets_file [file rootname $::env(OUT_ODB)]_start_nets.tsv
    set summary [exec $::env(PYTHON) [file join $::eco_dir .. scripts crosstalk_nets.py] --spef $spef --out $nets_file]
    if {![regexp {coupling capacitors (\d+)} $summary -> capacitors] || $capacitors == 0} {
        error "clock slew: $spef holds no coupling capacitance ($summary)"
    }
    set coupling_of [dict create]
    set total_of [dict create]
    set file [open $nets_file]
    while {[gets $file line] >= 0} {
        lassign [split $line "\t"] net total coupling
        dict set coupling_of $net $coupling
        dict set total_of $net $total
    }
    close $file
    set minimum [expr {$::env(CROSSTALK_MIN_FF) * 1e-3}]
    read_spef -corner slow -max -coupling_reduction_factor 2.0 $spef
    read_spef -corner slow -min -coupling_reduction_factor 0.0 $spef
    set coupled 0
    set strong 0
    foreach net [$block getNets] {
        set name [string map {\\ ""} [$net getName]]
        if {[$net getSigType] ne "SIGNAL" || ![dict exists $coupling_of $name]
                || [dict get $coupling_of $name] < $minimum} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
                continue
            }
            set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
            set driver [string map {\\ ""} [[$iterm getInst] getName]]
            if {$slack eq "" || $slack >= 0 || [dict exists $sized $driver]} {
                continue
            }
            set load [expr {([dict get $total_of $name] + [dict get $coupling_of $name]) * 1e3}]
            set need [expr {int(ceil($load / $::env(CROSSTALK_FF_PER_SIZE)))}]
            if {[drive_of [[[$iterm getInst] getMaster] getName]] >= $need} {
                incr strong
                continue
            }
            incr coupled
            dict set driven $driver $iterm
            dict set strength $driver $need
            dict set sized $driver [format "crosstalk, %.1f fF coupling, %.1f fF under the bound on %s, slack %.3f ns" \
                [expr {[dict get $coupling_of $name] * 1e3}] $load $name $slack]
        }
    }
    read_spef -corner slow $spef
    puts "clock slew: $coupled drivers of coupled nets miss under the crosstalk bound and are weaker than their nets need, $strong more are not"
}

# SIZE UP
set tech_db [ord::get_db]
set prefix crosstalk_[file tail [file rootname $::env(OUT_ODB)]]
dict for {name reason} $sized {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "clock slew: no cell $name"
    }
    set from [[$inst getMaster] getName]
    set to [next_size $from [expr {[dict exists $strength $name] ? [dict get $strength $name] : 0}]]

    # A crosstalk driver that has no larger size gets a buffer of the
    # strength its net needs, which takes the whole net. The buffer is
    # placed once the sized cells have their places.
    if {[dict exists $driven $name] && ![$inst isDoNotTouch]
            && ($to eq "" || [drive_of $to] < [dict get $strength $name])} {
        dict set to_buffer $name [list [next_size sg13g2_buf_1 [dict get $strength $name]] $reason]
        continue
    }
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

# PORTS WITHOUT A BUFFER
# Sign-off wants a buffer or inverter between every port and the logic.
# The repair behind the tree can fold a port's buffer into a gate: in the
# derivative smp_valid met an sg13g2_nand3_1 (run 17). Such a port gets a
# buffer next to its pin, placed with the others below.
proc is_port_cell {master} {
    expr {[$master isBlock] || [string match sg13g2_buf_* [$master getName]]
          || [string match sg13g2_inv_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]
          || [string match sg13g2_antenna* [$master getName]]}
}
set bare_ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![is_port_cell [[$iterm getInst] getMaster]]} {
            lappend bare_ports $bterm
            puts "clock slew: port [$bterm getName] meets [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName]) with no buffer"
            break
        }
    }
}

set size_fallback [expr {[info exists ::env(CROSSTALK_SIZE_FALLBACK)]
    && [string is true -strict $::env(CROSSTALK_SIZE_FALLBACK)] && [dict size $to_buffer]}]

# With nothing to size the routed layout goes on unchanged.
if {![llength $::eco_new] && [llength $bare_ports]} {
    error "clock slew: [llength $bare_ports] ports need a buffer, but no cell to size marks out free sites"
}
if {![llength $::eco_new] && [dict size $to_buffer] && !$size_fallback} {
    puts "clock slew: WARNING [dict size $to_buffer] drivers to buffer, but no cell to size marks out free sites"
}
if {![llength $::eco_new] && !$size_fallback} {
    puts "clock slew: 0 cells sized"
    file copy -force $::env(START_ODB) $::env(OUT_ODB)
    exit
}

# PLACES
# Drivers that may take a larger size instead of their buffer need their
# rows among the free sites, so they widen the box for a moment and then
# hold their own sites again.
set box_cells {}
if {$size_fallback} {
    set box_cells [lmap name [dict keys $to_buffer] {$block findInst $name}]
}
# A bare port's pin widens the box too, so that its buffer finds the free
# sites beside the pin.
set port_points {}
foreach bterm $bare_ports {
    set box [$bterm getBBox]
    lappend port_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set ::eco_new [concat $::eco_new $box_cells]
eco_free_rows [expr {30 * $micron}] $port_points
set ::eco_new [lrange $::eco_new 0 end-[llength $box_cells]]
foreach inst $box_cells {
    eco_take_site $inst {*}[$inst getLocation]
}
foreach inst $::eco_new {
    set place [sized_place $inst]
    if {![llength $place]} {
        error "clock slew: no free place for [$inst getName]"
    }
    eco_take_site $inst {*}[lrange $place 0 1]
}

# BUFFERS
# Only on a free site within CROSSTALK_BUFFER_REACH_UM of the driver's pin,
# so that the net between them stays short. In the crowded channel the
# legalizer took buffers up to 197 um away.
set sized_count [llength $::eco_new]
dict for {name entry} $to_buffer {
    lassign $entry buffer reason
    set wanted $buffer
    set inst [$block findInst $name]
    set master [$tech_db findMaster $buffer]
    set output [dict get $driven $name]
    lassign [$output getAvgXY] found x y
    if {!$found} {
        lassign [$inst getLocation] x y
    }
    set site [eco_nearest_site [$master getWidth] $x $y]
    if {![llength $site] || [lindex $site 2] > $::env(CROSSTALK_BUFFER_REACH_UM) * $micron} {
        if {$size_fallback && [size_in_place $inst [dict get $strength $name] $reason]} {
            incr sized_count
            continue
        }
        set site {}
        if {$size_fallback} {
            lassign [weaker_buffer $buffer [drive_of [[$inst getMaster] getName]] $x $y] buffer site
        }
        # Last, the planned buffer on the nearest free site within
        # CROSSTALK_BUFFER_FAR_UM. In the derivative laid out from the
        # mended RTL an sg13g2_nand2_2 drove 300 fF under the bound across
        # 640 um, had no larger size and no site within the reach, and held
        # two finder endpoints 0.103 ns under the bound; the nearest site
        # lay 17 um away in its own row (run 27).
        if {![llength $site] && [info exists ::env(CROSSTALK_BUFFER_FAR_UM)]} {
            set far [eco_nearest_site [[$tech_db findMaster $wanted] getWidth] $x $y]
            if {[llength $far] && [lindex $far 2] <= $::env(CROSSTALK_BUFFER_FAR_UM) * $micron} {
                set buffer $wanted
                set site $far
                puts [format "clock slew: %s's buffer stands %.1f um from its pin, beyond the reach" $name \
                    [expr {double([lindex $far 2]) / $micron}]]
            }
        }
        if {![llength $site]} {
            lappend unsized $name
            puts "clock slew: WARNING $name ([[$inst getMaster] getName]) has no larger size and no free site for a buffer nearby: $reason"
            continue
        }
        set master [$tech_db findMaster $buffer]
    }
    set net [$output getNet]
    set short [odb::dbNet_create $block ${prefix}_net_$buffered]
    $output disconnect
    $output connect $short
    set added [eco_add_inst $master ${prefix}_buf_$buffered [lrange $site 0 1]]
    [$added findITerm A] connect $short
    [$added findITerm X] connect $net
    eco_take_site $added {*}[lrange $site 0 1]
    incr buffered
    if {$buffer ne $wanted} {
        set buffer "$buffer, no free site for $wanted"
    }
    puts "clock slew: $name ([[$inst getMaster] getName]) drives [$added getName] ($buffer) ($reason)"
}

if {![llength $::eco_new]} {
    puts "clock slew: 0 cells sized"
    file copy -force $::env(START_ODB) $::env(OUT_ODB)
    exit
}

# PORT BUFFERS
# The port's own net keeps only the pin, the buffer and any antenna diode,
# and is routed anew, as is the net between the buffer and the logic.
set port_buffer [$tech_db findMaster sg13g2_buf_2]
foreach bterm $bare_ports {
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set site [eco_nearest_site [$port_buffer getWidth] $x $y]
    if {![llength $site] || [lindex $site 2] > 40 * $micron} {
        error "clock slew: no free site within 40 um of port [$bterm getName] for its buffer"
    }
    set inner [odb::dbNet_create $block ${prefix}_port_net_$buffered]
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            $iterm disconnect
            $iterm connect $inner
        }
    }
    set added [eco_add_inst $port_buffer ${prefix}_port_buf_$buffered [lrange $site 0 1]]
    if {[$bterm getIoType] eq "OUTPUT"} {
        [$added findITerm A] connect $inner
        [$added findITerm X] connect $net
    } else {
        [$added findITerm A] connect $net
        [$added findITerm X] connect $inner
    }
    eco_take_site $added {*}[lrange $site 0 1]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend ::eco_touched $net $inner
    incr buffered
    puts "clock slew: port [$bterm getName] gets [$added getName] (sg13g2_buf_2)"
}
puts "clock slew: $sized_count cells sized, $buffered buffers added"
eco_finish
