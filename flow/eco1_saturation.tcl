# FIRST LATE CHANGE: SATURATED CLUSTERS AT FULL SCALE
# The edge 5 charge register takes its data ORed with the edge 4 saturation
# register, so a saturated cluster enters the 16 comparators, the insertion
# multiplexers and the sum as 131,071. The gates sit ahead of the register,
# where the edge 4 to edge 5 path has most of the period to spare, and the
# one-cycle loop from read data to write data is left as it was. An OR at
# the register's output instead cost that loop 1.2 ns in a first try.
source [file join [file dirname [info script]] eco_common.tcl]
eco_start

set block [ord::get_db_block]

proc register_output {inst} {
    set iterm [$inst findITerm Q]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco 1: [$inst getName] has no output net"
    }
    return $iterm
}

# REGISTERS BY NAME
set saturation ""
set charge [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_state\.s4_sat(\$|$)} $name]} {
        set saturation $inst
    } elseif {[regexp {^u_state\.s5_charge\[([0-9]+)\]} $name -> bit]} {
        dict set charge $bit $inst
    }
}
if {$saturation eq "" || [dict size $charge] != 17} {
    error "eco 1: found [dict size $charge] charge registers and saturation register '$saturation'"
}
set saturation_net [[register_output $saturation] getNet]
lappend ::eco_touched $saturation_net

# SATURATION FAN-OUT
# Three buffers share the 17 new loads, as the kit allows 8 a net.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set or_master [[ord::get_db] findMaster sg13g2_or2_1]
set sat_location [$saturation getLocation]
set buffer_nets {}
for {set index 0} {$index < 3} {incr index} {
    set buffer [eco_add_inst $buffer_master eco1_saturation_buffer_$index $sat_location]
    set net [odb::dbNet_create $block eco1_saturation_$index]
    [$buffer findITerm A] connect $saturation_net
    [$buffer findITerm X] connect $net
    lappend buffer_nets $net
}

# FULL-SCALE GATES
# Each gate takes the register's data net and drives its data pin alone.
foreach bit [lsort -integer [dict keys $charge]] {
    set register [dict get $charge $bit]
    set data [$register findITerm D]
    set data_net [$data getNet]
    if {$data_net eq "NULL"} {
        error "eco 1: [$register getName] has no data net"
    }
    lappend ::eco_touched $data_net
    set gated_net [odb::dbNet_create $block eco1_charge_$bit]
    $data disconnect
    $data connect $gated_net
    set gate [eco_add_inst $or_master eco1_full_scale_$bit [$register getLocation]]
    [$gate findITerm A] connect $data_net
    [$gate findITerm B] connect [lindex $buffer_nets [expr {$bit % 3}]]
    [$gate findITerm X] connect $gated_net
}
puts "eco 1: 17 full-scale gates and 3 saturation buffers added"

eco_finish
