# SECOND LATE CHANGE: UNMATCHED CLUSTERS IN THE FRAME TRAILER
# The added logic comes as a gate-level netlist of its own (the unmatched
# count and the trailer bits it feeds), built into the routed database.
# Every signal it takes from the design is found by register name, so the
# script runs on the base and on the first change's layout alike.
source [file join [file dirname [info script]] eco_common.tcl]
eco_start
source $::env(PATCH_TCL)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# CLOCK LEAVES
# Ungated core_clk leaves, traced from the port through buffers and
# inverters only, with the worst slew at their register clock pins and
# their load at the slow corner, timed on the start layout's own slow
# extraction before any edit. The new registers join them after the cells
# are spread (below), since the slew that a new register adds depends on
# how far it sits from the leaf's wire.
source [file join $::eco_dir corner_parasitics.tcl]
extract_corners [list slow [file rootname $::env(OUT_ODB)]_start_slow.spef]
set slow_scene [sta::find_scene slow]
# lib_pin_cap MASTER PIN: the pin's capacitance in pF, from the first
# library that has the cell
proc lib_pin_cap {master pin} {
    set lib_pins [get_lib_pins -quiet */$master/$pin]
    if {![llength $lib_pins]} {
        error "eco 2: no library pin $master/$pin"
    }
    return [get_property [lindex $lib_pins 0] capacitance]
}
set leaves {}
set leaf_wire_cap 0.0
set leaf_wire_length 0
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set loads 0
    set pins {}
    set slew 0.0
    set pin_cap 0.0
    set driver ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
            lappend pins [$inst getLocation]
            continue
        }
        incr loads
        set master [[$inst getMaster] getName]
        lappend pins [$inst getLocation]
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set pin_cap [expr {$pin_cap + [lib_pin_cap $master [[$iterm getMTerm] getName]]}]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        } elseif {![string match *lgcp* $master]} {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
    }
    if {$driver ne "" && $slew > 0} {
        set cap [expr {[[sta::find_net [$net getName]] capacitance $slow_scene max] * 1e12}]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "eco 2: clock leaf [$net getName] has no wire"
        }
        set leaf_wire_cap [expr {$leaf_wire_cap + $cap - $pin_cap}]
        incr leaf_wire_length [$wire getLength]
        lappend leaves [list $net $loads $pins $slew $cap]
    }
}
if {![llength $leaves] || $leaf_wire_length == 0} {
    error "eco 2: no ungated clock leaf found"
}
# Wire capacitance of the leaves in pF per micron, at the slow corner
set wire_cap_per_um [expr {$leaf_wire_cap / (double($leaf_wire_length) / $micron)}]
puts [format "eco 2: %d ungated leaves, worst slow slew %.3f ns, leaf wire %.3f fF/um" [llength $leaves] \
    [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 3}]] [expr {$wire_cap_per_um * 1e3}]]

proc register {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^$pattern\\\$" [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco 2: [llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco 2: [$inst getName] has no net on $pin"
    }
    return [$iterm getNet]
}

# SIGNALS OF THE DESIGN
# u_valid is the data input of the state update's edge 4 register, which
# takes it with no enable.
set sources [dict create \
    s3_cluster [list {u_assoc\.s3_cluster} Q] \
    u_valid [list {u_state\.s4_update} D] \
    s3_ctx [list {u_assoc\.s3_ctx} Q] \
    context_busy\[0\] [list {u_slots\.context_busy\[0\]} Q] \
    context_busy\[1\] [list {u_slots\.context_busy\[1\]} Q] \
    report_ctx [list {u_result\.report_ctx} Q] \
    phase\[0\] [list {u_result\.phase\[0\]} Q] \
    phase\[1\] [list {u_result\.phase\[1\]} Q] \
    phase\[2\] [list {u_result\.phase\[2\]} Q] \
    stage_valid [list {u_result\.stage_valid} Q] \
    frame_open [list {u_result\.frame_open} Q] \
    rb_valid [list {u_parser\.rb_valid} Q] \
    pending_abort\[0\] [list {u_result\.pending_abort\[0\]} Q] \
    pending_abort\[1\] [list {u_result\.pending_abort\[1\]} Q]]

set port_net [dict create]
set anchor [dict create]
dict for {port source} $sources {
    lassign $source pattern pin
    set inst [register $pattern]
    dict set port_net $port [pin_net $inst $pin]
    dict set anchor $port [$inst getLocation]
}

# ROOM ON THE SIGNALS
# Each signal gains a load per pin of the added logic on it, and the kit's
# fanout limit of 8 holds for it as for every net. Where the register's own
# net has no room, the logic takes the signal from a copy that the repair
# has made of it, through buffers or pairs of inverters, that has room: the
# fewest cells from the register first, then the most room. Where no copy
# has room, a buffer of its own is added at the register.
proc input_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}
# same_copies NET: {net depth driver} of NET and of each net that a chain
# of up to 6 buffers and inverters drives from it without inverting
proc same_copies {net} {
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
    return [lmap entry $found {expr {[lindex $entry 1] == 0 ? [list [lindex $entry 0] [lindex $entry 2] [lindex $entry 3]] : [continue]}}]
}
set patch_loads [dict create]
foreach cell $eco_patch_cells {
    lassign $cell master name pins
    foreach {pin net} $pins {
        if {$pin ni {X Y Q}} {
            dict incr patch_loads $net
        }
    }
}
dict for {port net} $port_net {
    if {![dict exists $patch_loads $port]} {
        continue
    }
    set need [dict get $patch_loads $port]
    if {[input_loads $net] + $need <= 8} {
        continue
    }
    set best ""
    set spare ""
    foreach entry [same_copies $net] {
        lassign $entry copy depth driver
        set room [expr {8 - [input_loads $copy]}]
        if {$room >= $need && ($best eq "" || $depth < [lindex $best 1] || ($depth == [lindex $best 1] && $room > [lindex $best 3]))} {
            set best [list $copy $depth $driver $room]
        }
        if {$room >= 1 && ($spare eq "" || $depth < [lindex $spare 1] || ($depth == [lindex $spare 1] && $room > [lindex $spare 3]))} {
            set spare [list $copy $depth $driver $room]
        }
    }
    if {$best ne ""} {
        lassign $best copy depth driver room
        dict set port_net $port $copy
        dict set anchor $port [$driver getLocation]
        puts [format "eco 2: %s from %s (%s, %d cells from the register, room for %d, the logic takes %d)" \
            $port [$copy getName] [$driver getName] $depth $room $need]
    } elseif {$spare ne ""} {
        # The change's own buffer hangs on the nearest copy with room for it.
        lassign $spare source depth driver room
        set buffer [eco_add_inst [[ord::get_db] findMaster sg13g2_buf_2] "eco2_copy_[regsub -all {[^A-Za-z0-9_]} $port _]" \
            [dict get $anchor $port]]
        set copy [odb::dbNet_create $block "eco2_copy_[regsub -all {[^A-Za-z0-9_]} $port _]"]
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $copy
        lappend ::eco_touched $source
        dict set port_net $port $copy
        puts [format "eco 2: %s has no copy with room for %d loads, so a buffer of its own on %s drives them" \
            $port $need [$source getName]]
    } else {
        error "eco 2: neither $port nor any copy of it has room for one more load"
    }
}

# The kit's fanout limit holds on every net that the logic takes.
dict for {port net} $port_net {
    if {[dict exists $patch_loads $port] && [input_loads $net] + [dict get $patch_loads $port] > 8} {
        error "eco 2: [$net getName] ($port) would drive [expr {[input_loads $net] + [dict get $patch_loads $port]}] loads, over the fanout limit of 8"
    }
}

# The trailer bits [28:21] of the output stage: their data net goes into
# the added logic, and its output drives their data pins.
set stage_pins {}
for {set bit 0} {$bit < 8} {incr bit} {
    set inst [register "u_result\\.stage_data\\\[[expr {21 + $bit}]\\\]"]
    set data [$inst findITerm D]
    dict set port_net stage_data_in\[$bit\] [$data getNet]
    lappend ::eco_touched [$data getNet]
    set next_net [odb::dbNet_create $block eco2_stage_data_$bit]
    $data disconnect
    $data connect $next_net
    dict set port_net stage_data_next\[$bit\] $next_net
    dict set anchor stage_data_in\[$bit\] [$inst getLocation]
    dict set anchor stage_data_next\[$bit\] [$inst getLocation]
}
foreach net [dict values $port_net] {
    lappend ::eco_touched $net
}

# NETS OF THE ADDED LOGIC
# Clock and reset pins are joined one by one below, so their ports get no net.
foreach entry $eco_patch_ports {
    lassign $entry direction port
    if {$port ni {clk rst_n} && ![dict exists $port_net $port]} {
        error "eco 2: the added logic's port $port has no signal in the design"
    }
}
set nets [dict create]
proc patch_net {name} {
    global nets port_net block
    if {[dict exists $port_net $name]} {
        return [dict get $port_net $name]
    }
    if {![dict exists $nets $name]} {
        dict set nets $name [odb::dbNet_create $block "eco2_[regsub -all {[^A-Za-z0-9_]} $name _]"]
    }
    return [dict get $nets $name]
}

# PLACES
# Each added cell starts at the mean place of the design registers and
# added cells it connects to, found by a few rounds of averaging.
set cell_nets [dict create]
foreach cell $eco_patch_cells {
    lassign $cell master name pins
    set names {}
    foreach {pin net} $pins {
        lappend names $net
    }
    dict set cell_nets $name $names
}
set place [dict create]
set anchors [dict values $anchor]
set start_x 0
set start_y 0
foreach location $anchors {
    set start_x [expr {$start_x + [lindex $location 0]}]
    set start_y [expr {$start_y + [lindex $location 1]}]
}
set start [list [expr {$start_x / [llength $anchors]}] [expr {$start_y / [llength $anchors]}]]
dict for {name names} $cell_nets {
    dict set place $name $start
}
for {set round 0} {$round < 30} {incr round} {
    dict for {name names} $cell_nets {
        set points {}
        foreach net $names {
            if {[dict exists $anchor $net]} {
                lappend points [dict get $anchor $net]
            }
            dict for {other other_nets} $cell_nets {
                if {$other ne $name && $net in $other_nets && $net ni {clk rst_n}} {
                    lappend points [dict get $place $other]
                }
            }
        }
        if {[llength $points] == 0} {
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set place $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}

# CELLS
# Registers become scan registers. Their names keep the RTL's.
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set registers {}
foreach cell $eco_patch_cells {
    lassign $cell master_name name pins
    set is_register [regexp {^sg13g2_dfrbpq_} $master_name]
    set master [expr {$is_register ? $scan_master : [[ord::get_db] findMaster $master_name]}]
    if {$master eq "NULL"} {
        error "eco 2: no cell $master_name"
    }
    # Gates get the change's prefix, so that no name of the design is taken.
    # Registers keep the RTL's name, with its brackets escaped as in the rest
    # of the database: plain brackets read as a bus bit in DEF and SPEF, and
    # sign-off then found no parasitics on their nets.
    if {$is_register} {
        set inst_name [string map {[ \\[ ] \\]} $name]
    } else {
        set inst_name "eco2_[string trim $name _]"
    }
    set inst [eco_add_inst $master $inst_name [dict get $place $name]]
    foreach {pin net} $pins {
        if {$net in {clk rst_n}} {
            continue
        }
        [$inst findITerm $pin] connect [patch_net $net]
    }
    if {$is_register} {
        lappend registers $inst
    }
}
puts "eco 2: [llength $eco_patch_cells] cells added, [llength $registers] of them registers"

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# RESET, SCAN ENABLE
# Each new register takes the core reset and scan enable nets of the
# nearest association or result unit register whose nets have room. Both
# units are wholly in the core_clk domain.
proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

set core_registers {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $::eco_new $inst] >= 0} {
        continue
    }
    if {[regexp {^u_(assoc|result)\.} [string map {\\ ""} [$inst getName]]] && [$inst findITerm RESET_B] ne "NULL"} {
        lappend core_registers $inst
    }
}
# Registers without a reset in the RTL have their reset pin tied high, and
# such nets are passed over.
proc tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set added_loads [dict create]
proc nearest_net {location pin} {
    global core_registers added_loads
    set best ""
    foreach inst $core_registers {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[tied $net]} {
            continue
        }
        set extra [expr {[dict exists $added_loads [$net getName]] ? [dict get $added_loads [$net getName]] : 0}]
        if {[load_count $net] + $extra >= 8} {
            continue
        }
        set gap [distance $location [$inst getLocation]]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $net $gap]
        }
    }
    if {$best eq ""} {
        error "eco 2: no $pin net with room near $location"
    }
    dict incr added_loads [[lindex $best 0] getName]
    return [lindex $best 0]
}

foreach register $registers {
    set location [$register getLocation]
    foreach pin {RESET_B SCE} {
        set net [nearest_net $location $pin]
        [$register findITerm $pin] connect $net
        lappend ::eco_touched $net
    }
}

# SCAN CHAIN
# The new registers join the core_clk chain of the nearest association
# register, between it and the register that follows it.
set link ""
set centre [[lindex $registers 0] getLocation]
foreach inst $core_registers {
    if {![string match u_assoc.* [string map {\\ ""} [$inst getName]]]} {
        continue
    }
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$output getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set gap [distance $centre [$inst getLocation]]
            if {$link eq "" || $gap < [lindex $link 2]} {
                set link [list $inst $iterm $gap]
            }
        }
    }
}
if {$link eq ""} {
    error "eco 2: no scan link found in association"
}
lassign $link chain_from chain_to
set chain_net [[$chain_from findITerm Q] getNet]
lappend ::eco_touched $chain_net
set ordered {}
set here [$chain_from getLocation]
set left $registers
while {[llength $left]} {
    set best ""
    foreach register $left {
        set gap [distance $here [$register getLocation]]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $register $gap]
        }
    }
    set register [lindex $best 0]
    lappend ordered $register
    set here [$register getLocation]
    set left [lsearch -all -inline -not -exact $left $register]
}
set previous_net $chain_net
foreach register $ordered {
    [$register findITerm SCD] connect $previous_net
    set previous_net [[$register findITerm Q] getNet]
}
$chain_to disconnect
$chain_to connect $previous_net
puts "eco 2: scan chain runs [$chain_from getName] -> [llength $ordered] new registers -> [[$chain_to getInst] getName]"

# SPREAD
# The first places of the added cells fall within a few microns of each
# other, where the free sites hold only a small part of them. The cells
# are spread over the free sites near their connections before the
# legalizer sees them, and only after the resets and scan link were chosen
# from the first places. The clock pins pull nothing.
eco_place_near

# JOIN THE CLOCK LEAVES
# Sign-off bounds the clock-pin slew at 150 ps at the typical corner, and
# the slow corner's slew is 1.51 to 1.59 times the typical one on the
# leaves of this layout (run 12), so a leaf may reach 0.215 ns at the slow
# corner with a new register, which leaves about 8 ps at typical for the
# estimate. The estimate takes the slew as proportional to the leaf's load
# and adds the register's clock pin and a wire of the Manhattan distance
# to the leaf's nearest pin. On the release 1.1 base it read from 3 ps
# below to 31 ps above sign-off's slow slew on the 14 leaves taken (run
# 12), within the bound's margin. The leaves near the change's logic are
# sized for the slew aim of the tree and most have no room for a
# distant pin, so each register goes to the free site nearest to a leaf
# that has room, the leaf nearest to the register's place first, and the
# added gates then follow their registers. The kit's fanout limit of 8
# holds on every leaf. No clock cell is added, moved or resized.
set slew_bound 0.215
set clock_pin_cap [lib_pin_cap sg13g2_sdfrbpq_1 CLK]
set leaf_use [dict create]
# leaf_use_of NET NAME: registers added to the leaf, their load, their places
proc leaf_use_of {key} {
    if {[dict exists $::leaf_use $key]} {
        return [dict get $::leaf_use $key]
    }
    return [list 0 0.0 {}]
}
# leaf_estimate LEAF PLACE: the nearest pin of the leaf to PLACE, the
# distance to it, the load that a register at PLACE adds, and the leaf's
# slow slew estimate with it
proc leaf_estimate {leaf place} {
    lassign $leaf net loads pins slew cap
    lassign [leaf_use_of [$net getName]] used added added_pins
    set nearest ""
    set gap ""
    foreach pin [concat $pins $added_pins] {
        set d [distance $place $pin]
        if {$gap eq "" || $d < $gap} {
            set gap $d
            set nearest $pin
        }
    }
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set extra [expr {$added + $::clock_pin_cap + $::wire_cap_per_um * double($gap) / $micron}]
    list $nearest $gap $extra [expr {$slew * ($cap + $extra) / $cap}]
}
set moved {}
foreach register $registers {
    set location [$register getLocation]
    set width [[$register getMaster] getWidth]
    set order {}
    foreach leaf $leaves {
        lassign $leaf net loads
        if {$loads + [lindex [leaf_use_of [$net getName]] 0] >= 8} {
            continue
        }
        lappend order [list $leaf {*}[lrange [leaf_estimate $leaf $location] 0 1]]
    }
    # First the nearest leaf within 60 um that takes the register where it
    # stands, then the nearest leaf that takes it once it moves next to the
    # leaf.
    set best ""
    foreach entry [lsort -integer -index 2 $order] {
        lassign $entry leaf nearest gap
        if {$gap > 60 * $micron} {
            break
        }
        set estimate [leaf_estimate $leaf $location]
        if {[lindex $estimate 3] <= $slew_bound} {
            set best [list $leaf $location {*}$estimate]
            break
        }
    }
    foreach entry [lsort -integer -index 2 $order] {
        if {$best ne ""} {
            break
        }
        lassign $entry leaf nearest
        if {[lindex [leaf_estimate $leaf $nearest] 3] > $slew_bound} {
            continue
        }
        # The register's place: where it is, if the leaf takes it there,
        # else the free site nearest to the leaf's nearest pin
        set place $location
        if {[lindex [leaf_estimate $leaf $place] 3] > $slew_bound} {
            eco_free_site $register
            set site [eco_nearest_site $width {*}$nearest]
            if {![llength $site]} {
                eco_take_site $register {*}$location
                continue
            }
            set place [lrange $site 0 1]
            eco_take_site $register {*}$place
        }
        set estimate [leaf_estimate $leaf $place]
        if {[lindex $estimate 3] <= $slew_bound} {
            set best [list $leaf $place {*}$estimate]
            break
        }
        # Back to its own place, and the next leaf
        eco_free_site $register
        eco_take_site $register {*}$location
    }
    if {$best eq ""} {
        error "eco 2: no clock leaf with room for [$register getName] within the slew bound"
    }
    lassign $best leaf place nearest gap extra estimate
    set net [lindex $leaf 0]
    set key [$net getName]
    lassign [leaf_use_of $key] used added added_pins
    dict set leaf_use $key [list [incr used] $extra [concat $added_pins [list $place]]]
    [$register findITerm CLK] connect $net
    set move [expr {double([distance $location $place]) / $micron}]
    if {$move > 0} {
        lappend moved $register
    }
    puts [format "eco 2: %s on leaf %s, %.1f um from its nearest pin, moved %.1f um, slow slew estimate %.3f ns" \
        [$register getName] $key [expr {double($gap) / $micron}] $move $estimate]
}
puts "eco 2: [llength $moved] registers moved to their leaves"

# The added gates follow the registers' new places; the registers stay.
set gates {}
foreach inst $::eco_new {
    if {[lsearch -exact $registers $inst] < 0} {
        lappend gates $inst
    }
}
eco_pull_rounds $gates 3

eco_finish
