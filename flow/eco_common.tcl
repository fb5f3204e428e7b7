# STEPS SHARED BY THE LATE CHANGES
# eco_start reads the routed start database and opens an incremental
# routing session. The change script then edits the netlist by query and
# adds its cells with eco_add_inst. eco_finish legalizes only the new cells,
# routes the nets whose pins changed, fills the rows again and writes the
# routed database. No start cell is moved, so the moves stay within the
# specification's bounds by construction, and the own move check confirms it.
set ::eco_dir [file dirname [info script]]
set ::eco_new {}
set ::eco_touched {}

proc eco_start {} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
    define_corners slow fast
    read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach macro {2P_512x32 1P_512x64 1P_512x16 1P_256x48 1P_64x64} {
        read_liberty -corner slow $sram_dir/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib
        read_liberty -corner fast $sram_dir/RM_IHPSG13_${macro}_c2_bm_bist_fast_1p32V_m55C.lib
    }
    read_db $::env(START_ODB)
    read_sdc $::env(START_SDC)
    set_propagated_clock [all_clocks]
    source $platform/setRC.tcl
    source $::eco_dir/routing_layers.tcl

    # Fillers go now and come back after routing.
    remove_fillers
    global_route -start_incremental
}

# A new cell, placed where its logic is and legalized at the end
proc eco_add_inst {master name location} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend ::eco_new $inst
    return $inst
}

# NETS WHOSE PINS CHANGED
proc eco_changed_nets {} {
    set nets {}
    foreach inst $::eco_new {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net $::eco_touched {
        dict set nets [$net getName] $net
    }
    return [dict values $nets]
}

proc eco_finish {} {
    set block [ord::get_db_block]

    # LEGALIZE THE NEW CELLS
    # Every start cell is held while the new ones find sites, at most 15 um
    # from where their logic put them.
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::eco_new $inst] < 0} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement -max_displacement 15
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # Supplies of the new cells, by the database's global connections
    global_connect

    # ROUTE THE CHANGED NETS
    set nets [eco_changed_nets]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [llength $::eco_new] cells added, [llength $nets] nets to route"
    global_route -end_incremental
    detailed_route -droute_end_iter 64 -verbose 0
    if {[check_antennas]} {
        repair_antennas
        detailed_route -droute_end_iter 64 -verbose 0
    }

    # FILL AND SUPPLIES
    filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
    global_connect
    check_placement

    # TIMING ON EXTRACTED WIRES
    # The extraction reaches the timer only through a SPEF file.
    set spef [file rootname $::env(OUT_ODB)].spef
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    foreach corner {slow fast} {
        puts [format "eco timing: corner %s  wns %.3f  hold %.3f" $corner \
            [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    }
    write_db $::env(OUT_ODB)
}
