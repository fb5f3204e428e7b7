read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set db [ord::get_db]

switch $::env(BREAK) {
    scan {
        # One scan flop loses its scan enable, which breaks its chain in shift.
        foreach inst [$block getInsts] {
            if {[$inst findITerm SCD] ne "NULL"} {
                [$inst findITerm SCE] disconnect
                puts "break: [$inst getName] has no scan enable"
                break
            }
        }
    }
    hold {
        # Delay cells named as hold repair names them, a tenth of the cell area.
        set delay [$db findMaster sg13g2_dlygate4sd3_1]
        set area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isBlock]} {
                set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
            }
        }
        set count [expr {int(0.1 * $area / ([$delay getWidth] * [$delay getHeight])) + 1}]
        for {set index 0} {$index < $count} {incr index} {
            odb::dbInst_create $block $delay hold_broken$index
        }
        puts "break: $count delay cells added"
    }
}
write_db $::env(BROKEN_FILE)
