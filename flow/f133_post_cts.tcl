set flow_dir [file dirname [info script]]
source $flow_dir/post_cts.tcl

# CLOCK WIRES ABOVE THE LEAVES
# Nets that drive only clock cells get double spacing on the trunk and
# branch layers, so that the crosstalk bound sees little coupling on the
# clock side. The leaves keep the default rule, to keep pin access.
set block [ord::get_db_block]
create_ndr -name clock_double_space -spacing {Metal4:Metal5 *2}
set ruled 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads 0
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || !([regexp {^sg13g2_(buf|inv)_} [$master getName]]
                || [$master findMTerm GCLK] ne "NULL")} {
            set leaf 1
            break
        }
    }
    if {$loads && !$leaf} {
        assign_ndr -ndr clock_double_space -net [$net getName]
        incr ruled
    }
}
puts "clock wires: $ruled nets above the leaves take double spacing on Metal4 and Metal5"
