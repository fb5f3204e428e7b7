# THIRD LATE CHANGE: TRACK SATURATION FLAG, SPARES AND METAL ONLY
# The cone comes as a gate-level netlist synthesized from the spare cell
# types alone. Each of its gates is mapped onto the nearest free spare of
# its type, and the flag's register onto the nearest free spare flop. The
# script changes no cell: it writes the connections to make, which the
# metal-only router then wires on Metal2 and Metal3.
read_db $::env(START_ODB)
source $::env(PATCH_TCL)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc register {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^$pattern\\\$" [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco 3: [llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco 3: [$inst getName] has no net on $pin"
    }
    return [$iterm getNet]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# SIGNALS OF THE DESIGN
set sources [dict create \
    read_data_valid [list {u_state\.read_data_valid} Q] \
    stage_valid [list {u_result\.stage_valid} Q] \
    frame_open [list {u_result\.frame_open} Q] \
    rb_valid [list {u_parser\.rb_valid} Q]]
set port_net [dict create]
set anchor [dict create]
dict for {port source} $sources {
    lassign $source pattern pin
    set inst [register $pattern]
    dict set port_net $port [pin_net $inst $pin]
    dict set anchor $port [centre $inst]
}

# The phase bits and their complements drive up to 8 loads, the kit's
# fanout limit, and the repair has buffered or inverted them in places, so
# which net has room differs from layout to layout. The cone takes each
# complement phase_n[i] from a net of the design that carries it and has
# room for the cone's loads on it: the output of an inverter of the bit,
# or of a buffer or inverter further along its tree, the fewest cells from
# the register first, then the most room. Where no such net has room, a
# spare inverter, added to the cone, makes the complement from a net that
# carries the bit itself and has room for one load.
proc input_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}
# copies NET: {net polarity depth driver} of NET and of each net that a
# chain of up to 6 buffers and inverters drives from it, polarity 1 where
# the chain inverts
proc copies {net} {
    set found [list [list $net 0 0 ""]]
    set frontier $found
    for {set depth 1} {$depth <= 6 && [llength $frontier]} {incr depth} {
        set next {}
        foreach entry $frontier {
            lassign $entry from polarity
            foreach iterm [$from getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_inv_* $master]} {
                    set out [$inst findITerm Y]
                    set flip 1
                } elseif {[string match sg13g2_buf_* $master]} {
                    set out [$inst findITerm X]
                    set flip 0
                } else {
                    continue
                }
                if {[string match spare_* [$inst getName]] || [$out getNet] eq "NULL"} {
                    continue
                }
                lappend next [list [$out getNet] [expr {$polarity ^ $flip}] $depth $inst]
            }
        }
        set found [concat $found $next]
        set frontier $next
    }
    return $found
}
set cone_loads [dict create]
foreach cell $eco_patch_cells {
    lassign $cell master name connections
    foreach {pin net} $connections {
        if {$pin ni {X Y}} {
            dict incr cone_loads $net
        }
    }
}
for {set bit 0} {$bit < 3} {incr bit} {
    set register [register "u_result\\.phase\\\[$bit\\\]"]
    set need [expr {[dict exists $cone_loads phase_n\[$bit\]] ? [dict get $cone_loads phase_n\[$bit\]] : 0}]
    set best ""
    set plain ""
    foreach entry [copies [pin_net $register Q]] {
        lassign $entry net polarity depth driver
        set room [expr {8 - [input_loads $net]}]
        if {$polarity == 1 && $room >= $need
                && ($best eq "" || $depth < [lindex $best 2] || ($depth == [lindex $best 2] && $room > [lindex $best 4]))} {
            set best [list $net $polarity $depth $driver $room]
        }
        if {$polarity == 0 && $room >= 1
                && ($plain eq "" || $depth < [lindex $plain 2] || ($depth == [lindex $plain 2] && $room > [lindex $plain 4]))} {
            set plain [list $net $polarity $depth $driver $room]
        }
    }
    if {$best ne ""} {
        lassign $best net - depth driver room
        dict set port_net phase_n\[$bit\] $net
        dict set anchor phase_n\[$bit\] [centre $driver]
        puts [format "eco 3: phase_n\[%d\] from %s (%s, %d cells from the register, room for %d, the cone takes %d)" \
            $bit [$net getName] [$driver getName] $depth $room $need]
    } elseif {$plain ne ""} {
        lassign $plain net - depth driver room
        set point [centre [expr {$driver eq "" ? $register : $driver}]]
        dict set port_net phase\[$bit\] $net
        dict set anchor phase\[$bit\] $point
        dict set anchor phase_n\[$bit\] $point
        lappend eco_patch_cells [list sg13g2_inv_1 phase_inverter_$bit [list A phase\[$bit\] Y phase_n\[$bit\]]]
        puts [format "eco 3: phase_n\[%d\] has no net with room for %d loads, so a spare inverter takes it from %s (%d cells from the register, room for %d)" \
            $bit $need [$net getName] $depth $room]
    } else {
        error "eco 3: neither phase\[$bit\] nor its complement has a net with room for the cone"
    }
}

# The 16 entry flags are state word bits 18i+17. Their registers, and the
# result unit's saturated count gates that they feed, lie in the sort
# channel along the state rows, and the channel's east opening is the
# global-route hot spot. The flags are gathered by the spare groups inside
# the channel, each flag tapped at its pin nearest to a channel group, and
# only the tree's outputs leave the channel.
proc macro_box {path} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string map {\\ ""} [$inst getName]] eq $path} {
            set box [$inst getBBox]
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    error "eco 3: no macro $path"
}
lassign [macro_box u_state.u_state_ram3.u_ram] ::inner_west - - ::inner_top
lassign [macro_box u_state.u_state_ram4.u_ram] - - ::inner_east -
lassign [macro_box u_state.u_state_ram1.u_ram] - ::north_bottom - -
set ::opening [list [expr {$::inner_east + 20 * $micron}] [expr {($::inner_top + $::north_bottom) / 2}]]
proc in_channel {point} {
    lassign $point x y
    expr {$x >= $::inner_west && $x <= $::inner_east && $y >= $::inner_top && $y <= $::north_bottom}
}

# A wire between the channel and the band runs through the east opening.
proc route_distance {a b} {
    if {[in_channel $a] != [in_channel $b]} {
        return [expr {[distance $a $::opening] + [distance $::opening $b]}]
    }
    distance $a $b
}

set channel_groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_channel_(\d+)_} [$inst getName] -> number]} {
        dict lappend channel_groups $number [centre $inst]
    }
}
set channel_centres {}
dict for {number points} $channel_groups {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    lappend channel_centres [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
if {![llength $channel_centres]} {
    set channel_centres [list $::opening]
}
#
# A flag register is a weak driver (sg13g2_sdfrbpq_1), and the repair has
# buffered most flags on their way to the result unit, so the flag may be
# taken from its register's net or from any net that a chain of buffers
# drives from it and that has room for the cone's loads. The wire that the
# cone adds slows every path through the net by about its length over the
# driver's strength, so the net whose pin nearest to a channel group gives
# the least such length wins. Taken at the register, entry 12's flag put
# about 130 um of wire on an sg13g2_sdfrbpq_1 whose net starts the base's
# worst path into the saturated counts, which then missed by 0.290 ns
# (run 27).
proc drive_strength {inst} {
    if {[regexp {_(\d+)$} [[$inst getMaster] getName] -> strength] && $strength > 0} {
        return $strength
    }
    return 1
}
for {set entry 0} {$entry < 16} {incr entry} {
    set bit [expr {18 * $entry + 17}]
    set register [register "u_state\\.state_word\\\[$bit\\\]"]
    set need [expr {[dict exists $cone_loads entry_flags\[$entry\]] ? [dict get $cone_loads entry_flags\[$entry\]] : 0}]
    set best ""
    foreach copy [copies [pin_net $register Q]] {
        lassign $copy net polarity depth driver
        if {$polarity != 0 || 8 - [input_loads $net] < $need} {
            continue
        }
        set strength [drive_strength [expr {$driver eq "" ? $register : $driver}]]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set point [centre [$iterm getInst]]
            foreach group $channel_centres {
                set cost [expr {[route_distance $point $group] / $strength}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $net $point $depth $strength [route_distance $point $group]]
                }
            }
        }
    }
    if {$best eq ""} {
        error "eco 3: entry $entry's flag has no net with room for the cone's $need loads"
    }
    lassign $best cost net point depth strength gap
    dict set port_net entry_flags\[$entry\] $net
    dict set anchor entry_flags\[$entry\] $point
    puts [format "eco 3: entry_flags\[%d\] from %s (%d cells from the register, drive %d, %.1f um from a channel group)" \
        $entry [$net getName] $depth $strength [expr {$gap / $micron}]]
}

# Bit 17 of the output stage: its data net goes into the cone, and the
# cone's output drives its data pin.
set stage [register {u_result\.stage_data\[17\]}]
dict set port_net stage_data_in [pin_net $stage D]
dict set anchor stage_data_in [centre $stage]
dict set anchor stage_data_next [centre $stage]

# FREE SPARES
# A spare is free while every input other than clock and scan is on a tie
# cell's net.
proc tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
set free [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    set in_use 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SCD SCE}
                && ([$iterm getNet] eq "NULL" || ![tied [$iterm getNet]])} {
            set in_use 1
        }
    }
    if {!$in_use} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}

# Spares whose pins the router found shut in by the held wiring of an
# earlier try
set shut_in {}
if {[info exists ::env(SHUT_IN_FILE)] && [file exists $::env(SHUT_IN_FILE)]} {
    set file [open $::env(SHUT_IN_FILE)]
    set shut_in [split [string trim [read $file]] "\n"]
    close $file
}
dict for {master insts} $free {
    dict set free $master [lmap inst $insts {expr {[$inst getName] in $shut_in ? [continue] : $inst}}]
}
if {[llength $shut_in]} {
    puts "eco 3: [llength $shut_in] spares left out, their pins shut in"
}

# FLAG REGISTER
# The nearest free spare flop to the output stage and the result unit's
# sequencer holds the flag. Its clock, scan and reset stay as they are.
set cone_place [list [expr {([lindex [dict get $anchor stage_data_in] 0] + [lindex [dict get $anchor phase_n\[0\]] 0]) / 2}] \
    [expr {([lindex [dict get $anchor stage_data_in] 1] + [lindex [dict get $anchor phase_n\[0\]] 1]) / 2}]]
proc take_spare {master place} {
    global free
    if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
        error "eco 3: no free spare $master"
    }
    set best ""
    foreach inst [dict get $free $master] {
        if {$best eq "" || [route_distance [centre $inst] $place] < [route_distance [centre $best] $place]} {
            set best $inst
        }
    }
    set left [dict get $free $master]
    dict set free $master [lreplace $left [lsearch -exact $left $best] [lsearch -exact $left $best]]
    return $best
}
set flag_flop [take_spare sg13g2_sdfrbpq_1 $cone_place]
dict set port_net flag_held [pin_net $flag_flop Q]
dict set anchor flag_held [centre $flag_flop]
dict set anchor flag_next [centre $flag_flop]

# PLACES OF THE CONE'S GATES
# Each gate's place is the mean of the places of the design pins and
# gates it connects to, found by rounds of averaging from the cone's
# centre, and it then takes the nearest free spare of its type there. The
# gates nearest to design pins are mapped first.
foreach entry $eco_patch_ports {
    lassign $entry direction port
    if {![dict exists $anchor $port]} {
        error "eco 3: the cone's port $port has no signal in the design"
    }
}
#
# The cone's buffers carry a gathered flag from one channel group to the
# next. A buffer stands at the gate that drives it, so that it drives the
# long wire, and the wire it drives pulls no gate: the gates of each group
# are placed by their own flags and by one another only.
set cell_nets [dict create]
set place [dict create]
set buffer_driver [dict create]
set buffer_out {}
set driver_of [dict create]
foreach cell $eco_patch_cells {
    lassign $cell master name connections
    dict set cell_nets $name [dict values $connections]
    dict set place $name $cone_place
    foreach {pin net} $connections {
        if {$pin in {X Y}} {
            dict set driver_of $net $name
        }
    }
}
foreach cell $eco_patch_cells {
    lassign $cell master name connections
    if {[string match sg13g2_buf_* $master]} {
        dict set buffer_driver $name [dict get $connections A]
        lappend buffer_out [dict get $connections X]
    }
}
for {set round 0} {$round < 20} {incr round} {
    foreach cell $eco_patch_cells {
        set name [lindex $cell 1]
        if {[dict exists $buffer_driver $name]} {
            set input [dict get $buffer_driver $name]
            if {[dict exists $driver_of $input]} {
                dict set place $name [dict get $place [dict get $driver_of $input]]
            } elseif {[dict exists $anchor $input]} {
                dict set place $name [dict get $anchor $input]
            }
            continue
        }
        set points {}
        foreach net [dict get $cell_nets $name] {
            if {$net in $buffer_out} {
                continue
            }
            if {[dict exists $anchor $net]} {
                lappend points [dict get $anchor $net]
            }
            dict for {other nets} $cell_nets {
                if {$other ne $name && $net in $nets} {
                    lappend points [dict get $place $other]
                }
            }
        }
        if {[llength $points]} {
            set x 0
            set y 0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            dict set place $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
    }
}
set order [lsort -real -index 1 [lmap cell $eco_patch_cells {
    list $cell [distance [dict get $place [lindex $cell 1]] $cone_place]
}]]

# MAPPING AND CONNECTIONS
set edits [open $::env(EDIT_FILE) w]
set mapping [open $::env(MAPPING_FILE) w]
puts $mapping "cone cell\tcell type\tspare\tplace x (um)\tplace y (um)\tdistance from its place (um)"
set new_nets [dict create]
proc net_name {port} {
    global port_net new_nets
    if {[dict exists $port_net $port]} {
        return [[dict get $port_net $port] getName]
    }
    if {![dict exists $new_nets $port]} {
        dict set new_nets $port "eco3_[regsub -all {[^A-Za-z0-9_]} $port _]"
    }
    return [dict get $new_nets $port]
}
set used [list [$flag_flop getName]]
# Buffers go last, each to the free spare buffer nearest to the spare that
# its driver took.
set order [concat [lmap entry $order {expr {[dict exists $buffer_driver [lindex $entry 0 1]] ? [continue] : $entry}}] \
    [lmap entry $order {expr {[dict exists $buffer_driver [lindex $entry 0 1]] ? $entry : [continue]}}]]
set mapped [dict create]
foreach entry $order {
    lassign [lindex $entry 0] master name connections
    if {[dict exists $buffer_driver $name] && [dict exists $driver_of [dict get $buffer_driver $name]]} {
        dict set place $name [centre [dict get $mapped [dict get $driver_of [dict get $buffer_driver $name]]]]
    }
    set spare [take_spare $master [dict get $place $name]]
    dict set mapped $name $spare
    if {[dict exists $buffer_driver $name]} {
        set gap [expr {[distance [centre $spare] [dict get $place $name]] / $micron}]
        if {$gap > 30} {
            error [format "eco 3: buffer %s lies %.1f um from its driver on %s" $name $gap [$spare getName]]
        }
    }
    lappend used [$spare getName]
    lassign [dict get $place $name] x y
    puts $mapping [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $name $master [$spare getName] \
        [expr {double($x) / $micron}] [expr {double($y) / $micron}] \
        [expr {[distance [centre $spare] [dict get $place $name]] / $micron}]]
    foreach {pin port} $connections {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco 3: $master has no pin $pin"
        }
        if {[$iterm isInputSignal]} {
            puts $edits "disconnect [$spare getName] $pin"
        }
        puts $edits "connect [$spare getName] $pin [net_name $port]"
    }
}
# FANOUT
# Each design signal that the cone takes gains a load per cone pin on it,
# and the kit's fanout limit of 8 holds for it as for every net.
set taken [dict create]
foreach entry $order {
    lassign [lindex $entry 0] master name connections
    foreach {pin port} $connections {
        if {[dict exists $port_net $port] && $port ni {stage_data_in flag_held}
                && [[dict get $mapped $name] findITerm $pin] ne "NULL"
                && [[[dict get $mapped $name] findITerm $pin] isInputSignal]} {
            dict incr taken $port
        }
    }
}
dict for {port count} $taken {
    set net [dict get $port_net $port]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads + $count > 8} {
        error "eco 3: [$net getName] ($port) would drive [expr {$loads + $count}] loads, over the fanout limit of 8"
    }
}

# Each flag goes to the group that the cone gives it. A gate that takes a
# flag far from where the flag is tapped means that the registers no longer lie
# where the cone's grouping has them.
foreach entry $order {
    lassign [lindex $entry 0] master name connections
    foreach {pin port} $connections {
        if {[string match entry_flags* $port]} {
            set gap [expr {[route_distance [centre [dict get $mapped $name]] [dict get $anchor $port]] / $micron}]
            if {$gap > 300} {
                error [format "eco 3: %s is taken %.1f um from its tap, on %s" $port $gap \
                    [[dict get $mapped $name] getName]]
            }
        }
    }
}
puts $mapping [format "flag register\tsg13g2_sdfrbpq_1\t%s\t%.1f\t%.1f\t%.1f" [$flag_flop getName] \
    [expr {double([lindex $cone_place 0]) / $micron}] [expr {double([lindex $cone_place 1]) / $micron}] \
    [expr {[distance [centre $flag_flop] $cone_place] / $micron}]]
dict for {port point} $anchor {
    puts [format "eco 3: anchor %s at %.1f %.1f um" $port [expr {double([lindex $point 0]) / $micron}] \
        [expr {double([lindex $point 1]) / $micron}]]
}
close $mapping
puts $edits "disconnect [$flag_flop getName] D"
puts $edits "connect [$flag_flop getName] D [net_name flag_next]"
puts $edits "disconnect [$stage getName] D"
puts $edits "connect [$stage getName] D [net_name stage_data_next]"
close $edits
set listing [open $::env(USED_FILE) w]
puts $listing [join $used "\n"]
close $listing
puts "eco 3: [llength $eco_patch_cells] gates and 1 flop mapped onto spares, [dict size $new_nets] new nets"
