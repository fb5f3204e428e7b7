# SCAN FLOPS
# Every flop becomes its scan twin before the power grid exists, where the
# flow's own scan replacement crashes on this kit. Each scan flop keeps its
# name and connections, takes scan_en on SCE, and reads its own Q on SCD
# until the chains are stitched by location after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twin $plain]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $plain]] $name]
    dict for {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    if {![dict exists $connections Q]} {
        dict set connections Q [odb::dbNet_create $block ${name}_q]
        [$scan findITerm Q] connect [dict get $connections Q]
    }
    [$scan findITerm SCD] connect [dict get $connections Q]
    incr swapped
}
puts "scan swap: $swapped flops replaced by their scan twins"
