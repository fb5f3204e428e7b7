# PINS FROM A TABLE
# A level that drops into another's place (the speed grade) takes every
# signal pin at the position, layer and size that PIN_TABLE gives, fixed,
# and no pin constraint applies.
if {[info exists ::env(PIN_TABLE)] && $::env(PIN_TABLE) ne ""} {
    set table [open $::env(PIN_TABLE)]
    set placed {}
    while {[gets $table line] >= 0} {
        if {[string match "#*" $line] || [string match "name\t*" $line]} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 6} {
            close $table
            error "pins: unparsed line in $::env(PIN_TABLE): $line"
        }
        lassign $fields name layer x y width height
        if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
            close $table
            error "pins: $name in $::env(PIN_TABLE) is no port of the design"
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        dict set placed $name 1
    }
    close $table
    set missing {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $placed [$bterm getName]]} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing]} {
        error "pins: [llength $missing] ports are not in $::env(PIN_TABLE), first [lrange $missing 0 4]"
    }
    puts "pins: [dict size $placed] pins placed from $::env(PIN_TABLE)"
    return
}

# PIN EDGES
# Samples, link clock and test on the west edge, results on the east edge,
# and the seed interface with the core reset in the 250 um seed window at
# the west end of the north edge.
# The window counts from the die's west edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_left [expr {double([[$block getDieArea] xMin]) / $dbu}]
set seed_end [expr {$die_left + $::env(SEED_WINDOW)}]

proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

set west [ports {link_clk link_rst_n smp_valid smp_data[*] smp_ready scan_en scan_mode scan_in[*] scan_out[*]}]
set north [ports {core_rst_n seed_valid seed_data[*] seed_ready}]
set east [ports {res_valid res_data[*] res_ready}]
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $north -region top:[format %.2f $die_left]-[format %.2f $seed_end]
set_io_pin_constraint -pin_names $east -region right:*

# CORE CLOCK
# core_clk enters in the gap between ST1 and ST2 on the north edge, over the
# east end of the inner state row. The pin sits at the middle of the
# registers, so the trunk reaches both ends of the band and the sort channel
# from there.
proc macro_box {path} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string map {\\ ""} [$inst getName]] eq $path} {
            return [$inst getBBox]
        }
    }
    error "no macro $path"
}
set gap_west [expr {double([[macro_box u_state.u_state_ram1.u_ram] xMax]) / $dbu}]
set gap_east [expr {double([[macro_box u_state.u_state_ram2.u_ram] xMin]) / $dbu}]
set_io_pin_constraint -pin_names core_clk -region top:[format %.2f $gap_west]-[format %.2f $gap_east]

# Buses keep their bit order along the edge.
foreach bus {smp_data seed_data res_data scan_in scan_out} {
    set_io_pin_constraint -group -order -pin_names [ports "$bus\[*\]"]
}
