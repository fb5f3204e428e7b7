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
}
write_db $::env(BROKEN_FILE)
