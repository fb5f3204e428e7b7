# TIE CELLS
# Synthesis leaves one tie net for each constant, and the flow's own repair
# would give each of its 8,700 loads a tie cell of its own. Split each net
# into tie cells of at most 8 loads instead, the kit's fanout limit, which
# the electrical check also holds tie nets to. Loads are taken in name
# order, so that the bits of one register or one SRAM pin bus share a cell,
# and the placer keeps those together. Output ports keep their own ties.
set block [ord::get_db_block]
set tie_fanout 8

set tie_nets {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend tie_nets $inst [$output getNet]
        }
    }
}

set before [expr {[llength $tie_nets] / 2}]
set added 0
foreach {tie net} $tie_nets {
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $tie} {
            lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
        }
    }
    set loads [lsort -dictionary -index 0 $loads]

    set master [$tie getMaster]
    set output_pin [[$tie getFirstOutput] getMTerm]
    for {set start $tie_fanout} {$start < [llength $loads]} {incr start $tie_fanout} {
        set name [$block makeNewInstName tie_share]
        set shared [odb::dbInst_create $block $master $name]
        set shared_net [odb::dbNet_create $block ${name}_net]
        [$shared findITerm [$output_pin getName]] connect $shared_net
        foreach load [lrange $loads $start [expr {$start + $tie_fanout - 1}]] {
            set iterm [lindex $load 1]
            $iterm disconnect
            $iterm connect $shared_net
        }
        incr added
    }
}
puts "tie cells: $before from synthesis, [expr {$before + $added}] after sharing at most $tie_fanout loads each"
