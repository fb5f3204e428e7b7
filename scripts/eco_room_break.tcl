read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set inverter [$db findMaster sg13g2_inv_1]
set width [$inverter getWidth]

proc state_macro {index} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string map {\\ ""} [$inst getName]] eq "u_state.u_state_ram$index.u_ram"} {
            return [$inst getBBox]
        }
    }
    error "no state macro u_state.u_state_ram$index.u_ram"
}

# Fillers covered by inverters, which may overlap their neighbours: those
# of the sort channel only, or all of them. The fragments case puts one
# inverter on every 30th site of the die instead, which takes a tenth of
# the free area and leaves no gap that a register fits.
if {$::env(BREAK) eq "fragments"} {
    set pitch [expr {30 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
    set added 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_(fill|decap)_} [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        for {set x [expr {(([$box xMin] + $pitch - 1) / $pitch) * $pitch}]} {$x < [$box xMax]} {incr x $pitch} {
            set cover [odb::dbInst_create $block $inverter room_broken$added]
            $cover setOrient [$inst getOrient]
            $cover setLocation $x [$box yMin]
            $cover setPlacementStatus PLACED
            incr added
        }
    }
    puts "break: $added inverters on every 30th site"
    write_db $::env(BROKEN_FILE)
    exit
}

switch $::env(BREAK) {
    channel {
        set x0 [[state_macro 0] xMin]
        set x1 [[state_macro 2] xMax]
        set y0 [[state_macro 3] yMax]
        set y1 [[state_macro 0] yMin]
    }
    full {
        set die [$block getDieArea]
        lassign [list [$die xMin] [$die xMax] [$die yMin] [$die yMax]] x0 x1 y0 y1
    }
    default {
        puts "break: unknown case $::env(BREAK)"
        exit 1
    }
}
set covered 0
set added 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(fill|decap)_} [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
        continue
    }
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $width} {
        set cover [odb::dbInst_create $block $inverter room_broken$added]
        $cover setOrient [$inst getOrient]
        $cover setLocation [expr {min($x, [$box xMax] - $width)}] [$box yMin]
        $cover setPlacementStatus PLACED
        incr added
    }
    incr covered
}
puts "break: $covered fillers covered by $added inverters"
write_db $::env(BROKEN_FILE)
