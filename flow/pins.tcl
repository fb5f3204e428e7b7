# PIN EDGES
# Samples, link clock and test on the west edge, results on the east edge,
# and the seed interface with the core clock and reset in the 250 um seed
# window at the west end of the north edge.
# The window counts from the die's west edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_left [expr {double([[$block getDieArea] xMin]) / $dbu}]
set seed_end [expr {$die_left + $::env(SEED_WINDOW)}]

proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

set west [ports {link_clk link_rst_n smp_valid smp_data[*] smp_ready scan_en scan_mode scan_in[*] scan_out[*]}]
set north [ports {core_clk core_rst_n seed_valid seed_data[*] seed_ready}]
set east [ports {res_valid res_data[*] res_ready}]
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $north -region top:[format %.2f $die_left]-[format %.2f $seed_end]
set_io_pin_constraint -pin_names $east -region right:*

# Buses keep their bit order along the edge.
foreach bus {smp_data seed_data res_data scan_in scan_out} {
    set_io_pin_constraint -group -order -pin_names [ports "$bus\[*\]"]
}
