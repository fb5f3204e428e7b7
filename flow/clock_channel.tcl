# SORT CHANNEL TAP
# The sort channel between the north row and the inner state row opens to
# the band only at its ends, so a channel leaf fed from the band takes a
# wire round the inner row. The channel's registers get a tap of their own
# at the east opening, next to the core_clk pin, and their tree is built
# first. The SRAM clock pins stay on the main tree, which holds them early,
# and the tap is fixed, because repair moves a buffer that drives SRAM pins
# towards them.
set ::channel_block [ord::get_db_block]
set ::channel_dbu [$::channel_block getDbUnitsPerMicron]

proc channel_macro_box {path} {
    foreach inst [$::channel_block getInsts] {
        if {[string map {\\ ""} [$inst getName]] eq $path} {
            set box [$inst getBBox]
            return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                {expr {double($value) / $::channel_dbu}}]
        }
    }
    error "clock channel: no macro $path"
}

lassign [channel_macro_box u_state.u_state_ram3.u_ram] inner_west - - inner_top
lassign [channel_macro_box u_state.u_state_ram4.u_ram] - - inner_east -
lassign [channel_macro_box u_state.u_state_ram1.u_ram] - north_bottom - -

# CHANNEL SINKS
set root_net [[$::channel_block findBTerm core_clk] getNet]
set sinks {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set x [expr {double($x) / $::channel_dbu}]
    set y [expr {double($y) / $::channel_dbu}]
    if {$y > $inner_top && $y < $north_bottom && $x > $inner_west && $x < $inner_east
            && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend sinks $iterm
    }
}
if {![llength $sinks]} {
    error "clock channel: no core_clk sinks in the sort channel"
}

# TAP
set tap [odb::dbInst_create $::channel_block [[ord::get_db] findMaster sg13g2_buf_16] clock_tap_channel]
set tap_x [expr {$inner_east - 10}]
set tap_y [expr {($inner_top + $north_bottom) / 2}]
$tap setLocation [expr {round($tap_x * $::channel_dbu)}] [expr {round($tap_y * $::channel_dbu)}]
$tap setPlacementStatus PLACED
set tap_net [odb::dbNet_create $::channel_block clock_tap_channel_net]
$tap_net setSigType CLOCK
[$tap findITerm X] connect $tap_net
[$tap findITerm A] connect $root_net
foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] findMTerm GCLK] ne "NULL"} {
        error "clock channel: clock gate [[$iterm getInst] getName] in the sort channel would get an unbalanced tree"
    }
    $iterm disconnect
    $iterm connect $tap_net
}
puts [format "clock channel: tap at %.1f %.1f drives %d sinks" $tap_x $tap_y [llength $sinks]]
detailed_placement
$tap setPlacementStatus FIRM

# TREES
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets [$tap_net getName]
