set flow_dir [file dirname [info script]]
source $flow_dir/../tools/pre_cts.tcl

# SORT CHANNEL
# The channel's registers get the base's tap and a tree of their own,
# built first. The tap is then taken off the pin, so that the main tree
# neither reaches into the channel nor balances against it, and after the
# main tree it is hung on the main tree's net whose depth and arrival match
# (flow/f133_post_cts.tcl).
source $flow_dir/clock_channel.tcl
[[[ord::get_db_block] findInst clock_tap_channel] findITerm A] disconnect

# SRAM CLOCK ADVANCES
# A negative latency on a clock pin is built by the tree as that much
# advance and then removed from the constraints.
set table [open $::env(SRAM_ADVANCE_TABLE)]
set advanced 0
while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string match "pin\t*" $line]} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 8 || ![string is double -strict [lindex $fields 6]]} {
        close $table
        error "sram advance: unparsed line in $::env(SRAM_ADVANCE_TABLE): $line"
    }
    set pin [lindex $fields 0]
    set advance [lindex $fields 6]
    if {$advance <= 0.0} {
        continue
    }
    if {![llength [get_pins -quiet $pin]]} {
        close $table
        error "sram advance: no pin $pin"
    }
    set_clock_latency -$advance [get_pins $pin]
    puts [format "sram advance: %s clocked %.2f ns early" $pin $advance]
    incr advanced
}
close $table
if {!$advanced} {
    error "sram advance: no advance in $::env(SRAM_ADVANCE_TABLE)"
}
