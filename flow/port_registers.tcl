# PORT REGISTERS AT THEIR PINS
# Each interface's port registers are moved next to their pins after the
# global placement with pins. Left where the placer puts them, they sit by
# their wide fan-out deep in the band (the seed word by every slot's copy,
# 2.4 mm east of its pins), and the port path spends its budget on wire.
# A fence during global placement instead turned the whole band round, with
# the slots and association at the west end, away from the cluster buffers.
# The register to fan-out path that gets the wire has the whole period.
# Output registers stay with the logic that feeds them: their pin path has
# a budget of 5 ns and more, while their data can come from across the die
# (seed_ready from the slots' activation), and a move to the pin put that
# wire into a one-cycle path twice over.
proc is_register {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL"}
}

proc cell_area {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight]}
}

# Loads of a net's signal pins, and the net that an instance's output drives
proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# REGISTERS OF A PORT
# An input's registers are those whose data pin it reaches through buffers
# and inverters and at most one other cell (an enable multiplexer). The
# cells on the way are collected in ::port_path_cells and move with the
# registers.
proc is_buffer {inst} {
    set inputs 0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        switch [$mterm getSigType] {
            SIGNAL {
                if {[$mterm getIoType] eq "INPUT"} {
                    incr inputs
                } else {
                    incr outputs
                }
            }
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

proc registers_after {net logic_left depth_left} {
    set found {}
    if {$depth_left == 0} {
        return $found
    }
    foreach load [signal_loads $net] {
        set inst [$load getInst]
        if {[is_register $inst]} {
            if {[[$load getMTerm] getName] ne "CLK"} {
                lappend found $inst
            }
            continue
        }
        set buffer [is_buffer $inst]
        if {!$buffer && $logic_left == 0} {
            continue
        }
        foreach next_net [output_nets $inst] {
            set reached [registers_after $next_net [expr {$buffer ? $logic_left : $logic_left - 1}] [expr {$depth_left - 1}]]
            if {[llength $reached] > 0} {
                lappend found {*}$reached
                lappend ::port_path_cells $inst
            }
        }
    }
    return $found
}

proc port_registers {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    if {[$bterm getIoType] ne "INPUT"} {
        error "port registers: [$bterm getName] is not an input"
    }
    return [lsort -unique [registers_after $net 1 6]]
}

# BOXES
# The box spans the interface's pins along their edge, with a margin, and
# reaches into the core far enough to hold the registers at half density.
# Hooks are sourced inside a procedure, so the settings are global.
set ::port_region_density 0.5
set ::port_region_margin_um 15.0
set ::port_region_min_depth_um 20.0
set ::port_region_halo_um 10.0

proc macro_overlap {x0 y0 x1 y1} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set bbox [$inst getBBox]
        if {[$bbox xMin] < $x1 && [$bbox xMax] > $x0 && [$bbox yMin] < $y1 && [$bbox yMax] > $y0} {
            return [$inst getName]
        }
    }
    return ""
}

proc place_at_pins {name patterns} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set region_density $::port_region_density
    set region_margin [expr {int($::port_region_margin_um * $dbu)}]
    set region_min_depth [expr {int($::port_region_min_depth_um * $dbu)}]
    set region_halo [expr {int($::port_region_halo_um * $dbu)}]
    set bterms {}
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend bterms $bterm
            }
        }
    }
    if {[llength $bterms] == 0} {
        error "port registers $name: no port matches $patterns"
    }

    # Each register keeps the centre of the first pin that reached it.
    set registers {}
    set pin_x {}
    set pin_y {}
    set pin_of [dict create]
    foreach bterm $bterms {
        set box [$bterm getBBox]
        lappend pin_x [$box xMin] [$box xMax]
        lappend pin_y [$box yMin] [$box yMax]
        set ::port_path_cells {}
        foreach inst [concat [port_registers $bterm] $::port_path_cells] {
            lappend registers $inst
            if {![dict exists $pin_of $inst]} {
                dict set pin_of $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    set registers [lsort -unique $registers]
    if {[llength $registers] == 0} {
        error "port registers $name: no register at $patterns"
    }
    set area 0.0
    foreach inst $registers {
        set area [expr {$area + [cell_area $inst]}]
    }

    # The edge is the one nearest to the pins' centre.
    set x_low [tcl::mathfunc::min {*}$pin_x]
    set x_high [tcl::mathfunc::max {*}$pin_x]
    set y_low [tcl::mathfunc::min {*}$pin_y]
    set y_high [tcl::mathfunc::max {*}$pin_y]
    set die [$block getDieArea]
    set x_centre [expr {($x_low + $x_high) / 2}]
    set y_centre [expr {($y_low + $y_high) / 2}]
    set distance [dict create \
        west [expr {$x_centre - [$die xMin]}] east [expr {[$die xMax] - $x_centre}] \
        south [expr {$y_centre - [$die yMin]}] north [expr {[$die yMax] - $y_centre}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    if {$edge in {west east}} {
        set low [expr {max($y_low - $region_margin, [$core yMin])}]
        set high [expr {min($y_high + $region_margin, [$core yMax])}]
    } else {
        set low [expr {max($x_low - $region_margin, [$core xMin])}]
        set high [expr {min($x_high + $region_margin, [$core xMax])}]
    }
    # A macro beside the pins trims the box along the edge, with the halo
    # that the flow keeps around macros.
    for {set pass 0} {$pass < 3} {incr pass} {
        set depth [expr {max($region_min_depth, int($area / $region_density / ($high - $low)))}]
        switch $edge {
            west { set box [list [$core xMin] $low [expr {[$core xMin] + $depth}] $high] }
            east { set box [list [expr {[$core xMax] - $depth}] $low [$core xMax] $high] }
            north { set box [list $low [expr {[$core yMax] - $depth}] $high [$core yMax]] }
            south { set box [list $low [$core yMin] $high [expr {[$core yMin] + $depth}]] }
        }
        foreach {bx0 by0 bx1 by1} $box {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set bbox [$inst getBBox]
            set mx0 [expr {[$bbox xMin] - $region_halo}]
            set my0 [expr {[$bbox yMin] - $region_halo}]
            set mx1 [expr {[$bbox xMax] + $region_halo}]
            set my1 [expr {[$bbox yMax] + $region_halo}]
            if {$mx0 >= $bx1 || $mx1 <= $bx0 || $my0 >= $by1 || $my1 <= $by0} {
                continue
            }
            if {$edge in {west east}} {
                set macro_low $my0
                set macro_high $my1
            } else {
                set macro_low $mx0
                set macro_high $mx1
            }
            if {$macro_low > ($low + $high) / 2} {
                set high [expr {min($high, $macro_low)}]
            } else {
                set low [expr {max($low, $macro_high)}]
            }
        }
    }
    if {$high - $low < $region_min_depth} {
        error "port registers $name: macros leave no room beside the pins"
    }

    foreach {bx0 by0 bx1 by1} $box {}
    set blocked [macro_overlap $bx0 $by0 $bx1 $by1]
    if {$blocked ne ""} {
        error "port registers $name: box overlaps the macro $blocked"
    }

    # SLOTS IN THE BOX
    # Rows of the box, each cut into slots of the widest register with one
    # site between them. Registers in the order of their pins take the slots
    # in the order along the edge, nearest the edge first.
    set site_width 0
    set row_height 0
    set rows {}
    foreach row [$block getRows] {
        set site [$row getSite]
        set site_width [$site getWidth]
        set row_height [$site getHeight]
        set origin [$row getOrigin]
        set row_y [lindex $origin 1]
        if {$row_y >= $by0 && $row_y + $row_height <= $by1} {
            lappend rows [list $row_y [$row getOrient]]
        }
    }
    set slot_width 0
    foreach inst $registers {
        set slot_width [expr {max($slot_width, [[$inst getMaster] getWidth] + $site_width)}]
    }
    set first_x [expr {$bx0 + ($site_width - ($bx0 - [$core xMin]) % $site_width) % $site_width}]
    set slots {}
    foreach row $rows {
        lassign $row row_y orient
        for {set x $first_x} {$x + $slot_width <= $bx1} {incr x $slot_width} {
            switch $edge {
                west { set key [list $row_y [expr {$x - $bx0}]] }
                east { set key [list $row_y [expr {$bx1 - $x}]] }
                north { set key [list $x [expr {$by1 - $row_y}]] }
                south { set key [list $x [expr {$row_y - $by0}]] }
            }
            lappend slots [list {*}$key $x $row_y $orient]
        }
    }
    if {[llength $slots] < [llength $registers]} {
        error "port registers $name: [llength $slots] slots for [llength $registers] registers"
    }
    set slots [lsort -integer -index 0 [lsort -integer -index 1 $slots]]

    set ordered {}
    foreach inst $registers {
        lassign [dict get $pin_of $inst] x y
        lappend ordered [list $inst [expr {$edge in {west east} ? $y : $x}]]
    }
    set ordered [lsort -integer -index 1 $ordered]

    # Every register takes one slot, spread over the box in pin order.
    set step [expr {double([llength $slots]) / [llength $ordered]}]
    set moved 0.0
    set index 0
    foreach entry $ordered {
        set inst [lindex $entry 0]
        lassign [lindex $slots [expr {int($index * $step)}]] key depth x y orient
        lassign [$inst getLocation] old_x old_y
        set moved [expr {max($moved, abs($x - $old_x) + abs($y - $old_y))}]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr index
    }
    puts [format "port registers %s: %d registers and path cells of %.0f um2 moved to the %s edge, into %.1f x %.1f um at %.1f %.1f, the farthest by %.0f um" \
        $name [llength $registers] [expr {$area / $dbu / $dbu}] $edge \
        [expr {double($bx1 - $bx0) / $dbu}] [expr {double($by1 - $by0) / $dbu}] \
        [expr {double($bx0) / $dbu}] [expr {double($by0) / $dbu}] [expr {$moved / $dbu}]]
}

place_at_pins samples {smp_valid smp_data*}
place_at_pins seeds {seed_valid seed_data*}
