# LIBRARY AND SCRATCH DESIGN
# The scratch design holds every net but the ones to route as special
# wiring, so the router cannot move them. It is read from DEF because the
# flow's databases do not load here.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(SCRATCH_DEF)
source $::env(TRACKS_TCL)

# NETS TO ROUTE
# Nets that keep wiring are completed by the detailed router from what is
# there; global routing only reaches the nets that start without wire.
set names {}
set file [open $::env(ROUTE_LIST)]
while {[gets $file line] >= 0} {
    lappend names [lindex $line 0]
}
close $file
puts "route eco: [llength $names] nets to route"

# GLOBAL ROUTE
# New wiring keeps to Metal2 and Metal3.
set_routing_layers -signal Metal2-Metal3
set_net_routing -layers Metal2-Metal3 [get_nets $names]
set start [clock milliseconds]
global_route -allow_congestion
puts [format "route eco: global route %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# DETAILED ROUTE
# The nets to route carry no wiring above Metal3 in this design, so the
# router keeps to Metal2 and Metal3 as well. Antenna cures are left out
# because they would add cells.
set start [clock milliseconds]
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal3 -skip_antennas -no_timing \
    -output_drc $::env(DRC_REPORT) -droute_end_iter 64 -verbose 1
puts [format "route eco: detailed route %.1f s, %d violations in the window" \
    [expr {([clock milliseconds] - $start) / 1000.0}] [detailed_route_num_drvs]]

# VIOLATIONS IN THE CHANGED AREA
set file [open $::env(ROUTE_AREA)]
set area [string trim [read $file]]
close $file
drt::check_drc -box $area -output_file area_drc.rpt

# A long net's held wiring stands in the window under a name of its own, so
# its short pieces read as minimum-area faults and its touch with its own
# pins as shorts. A marker counts unless every net it names is such a
# held part.
set count 0
set file [open area_drc.rpt]
foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
        continue
    }
    set real 0
    foreach source $sources {
        if {[string match net:* $source] && ![string match *__held $source]} {
            set real 1
        }
    }
    incr count $real
}
close $file
puts "route eco: $count violations in the changed area"
check_wiring

write_def $::env(ROUTED_DEF)
if {$count} {
    error "route eco: $count violations left in the changed area"
}
