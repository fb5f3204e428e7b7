read_db $::env(ODB_FILE)
set block [ord::get_db_block]

proc first_flop {block} {
    foreach inst [$block getInsts] {
        if {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] findMTerm GCLK] eq "NULL"} {
            return $inst
        }
    }
}

switch $::env(BREAK) {
    unclocked {
        # One flop's clock pin goes to a net without a driver.
        set flop [first_flop $block]
        set clock [$flop findITerm CLK]
        $clock disconnect
        $clock connect [odb::dbNet_create $block clock_tree_broken]
        puts "break: [$flop getName] has a clock pin without a driver"
    }
    unextracted {
        # One flop moves behind a new buffer on its leaf, so the leaf and the
        # new net differ from the extracted ones.
        set flop [first_flop $block]
        set clock [$flop findITerm CLK]
        set leaf [$clock getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] clock_tree_broken]
        lassign [$flop getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $leaf
        set net [odb::dbNet_create $block clock_tree_broken]
        [$buffer findITerm X] connect $net
        $clock disconnect
        $clock connect $net
        puts "break: [$flop getName] behind a new buffer on its leaf"
    }
    default {
        puts "break: unknown case $::env(BREAK)"
        exit 1
    }
}
write_db $::env(BROKEN_FILE)
