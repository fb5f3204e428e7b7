# ASSOCIATION LEAVES
# Late changes in the association region join existing ungated leaves
# (the second change adds 18 registers there), and a leaf built to the
# tree's slew aim of 0.225 ns with 8 sinks has room for neither the fanout
# nor the slew of one more. The ungated registers of the association unit
# and of the result unit's east end, where the change's counts meet the
# trailer bits, therefore get a tap and a tree of their own, built before
# the main tree,
# with leaves of at most 6 sinks within 40 um and a slew aim of 0.17 ns. A
# register 10 um from such a leaf keeps its slow slew within the second
# change's bound of 0.215 ns. The other registers of the region (track
# slots, cluster buffer, spare flops) stay on the main tree, since the
# smaller leaves cost clock power.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set association_leaf_size 6
set association_leaf_diameter 40
set association_slew 0.17

# REGION
# Bounding box of the association unit's registers and of the result
# unit's output stage, where the trailer and track result bits are loaded
set x0 ""
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {!([string match u_assoc.* $name] || [string match u_result.stage_data* $name])
            || [[$inst getMaster] findMTerm CLK] eq "NULL"} {
        continue
    }
    set box [$inst getBBox]
    if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
if {$x0 eq ""} {
    error "association leaves: no u_assoc register"
}

# SINKS
set root_net [[$block findBTerm core_clk] getNet]
set sinks {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL" || [$master findMTerm Q] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    if {([string match u_assoc.* [$inst getName]] || [string match u_result.* [$inst getName]])
            && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend sinks $iterm
    }
}
if {![llength $sinks]} {
    error "association leaves: no ungated core_clk register in the region"
}

# TAP
set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_tap_association]
$tap setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
$tap setPlacementStatus PLACED
set tap_net [odb::dbNet_create $block clock_tap_association_net]
$tap_net setSigType CLOCK
[$tap findITerm X] connect $tap_net
[$tap findITerm A] connect $root_net
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
}
puts [format "association leaves: tap at %.1f %.1f drives %d registers in (%.1f %.1f) to (%.1f %.1f) um" \
    [expr {double($x0 + $x1) / 2 / $dbu}] [expr {double($y0 + $y1) / 2 / $dbu}] [llength $sinks] \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
global_connect
detailed_placement
$tap setPlacementStatus FIRM

# TREE
# The main tree's settings, with the region's leaf size, diameter and slew
set arguments {}
foreach {flag value} {-sink_clustering_size association_leaf_size -sink_clustering_max_diameter association_leaf_diameter \
        -max_slew association_slew} {
    dict set override $flag [set $value]
}
set words $::env(CTS_ARGS)
for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {[dict exists $override $word]} {
        lappend arguments $word [dict get $override $word]
        incr index
    } else {
        lappend arguments $word
    }
}
clock_tree_synthesis {*}$arguments -clk_nets [$tap_net getName]
