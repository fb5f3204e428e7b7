set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {2P_512x32 1P_512x64 1P_512x16 1P_256x48 1P_64x64}
set corners {slow fast}

# CORNERS
# The SRAM fast views are characterized at -55 C.
define_corners {*}$corners
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $sram_dir/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/RM_IHPSG13_${macro}_c2_bm_bist_fast_1p32V_m55C.lib
}
read_db $::env(ODB_FILE)

# CONSTRAINTS BEHIND THE TREE
set ::clock_tree_built 1
# The level's mode files (flow/constraints unless CONSTRAINTS names another folder)
if {![info exists ::env(CONSTRAINTS)]} {
    set ::env(CONSTRAINTS) flow/constraints
}
read_sdc $::env(CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# PARASITICS
switch $::env(PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    extracted {
        # Each corner has its own extraction, as in sign-off. The extraction
        # reaches the timer only through a SPEF file.
        set stem [file rootname $::env(REPORT_FILE)]
        source flow/corner_parasitics.tcl
        extract_corners [list slow ${stem}_slow.spef fast ${stem}_fast.spef]
    }
}

# SUMMARY
set report [open $::env(REPORT_FILE) w]
puts $report "parasitics $::env(PARASITICS)"
foreach corner $corners {
    puts $report [format "corner %s  wns %.3f  tns %.3f  hold %.3f  hold_tns %.3f" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
close $report

# CLOCK ARRIVAL
# Midway between early and late, at the rising edge, in one corner.
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    foreach line [split $text \n] {
        if {[regexp {\^\) r\s+([-0-9.]+):([-0-9.]+)} $line -> early late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return ""
}

proc mean {values} {
    if {![llength $values]} {
        return 0.0
    }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# SRAM CLOCKS AGAINST THEIR CAPTURE FLOPS
# The flops that capture each macro's read data sit at its pins, so they
# are found as the registers one level behind its data outputs.
set lines {}
foreach inst [get_cells -hierarchical *] {
    if {![get_property $inst is_memory]} {
        continue
    }
    set name [get_full_name $inst]
    foreach port {A B} {
        set clock_pin [get_pins -quiet $name/${port}_CLK]
        if {![llength $clock_pin]} {
            continue
        }
        set captures {}
        foreach pin [get_pins -quiet $name/${port}_DOUT*] {
            foreach load [get_fanout -from $pin -endpoints_only -levels 4] {
                set cell [get_cells -of_objects $load]
                if {[get_property $cell is_memory]} {
                    continue
                }
                set clock_pins [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
                foreach clock_pin_of_flop $clock_pins {
                    lappend captures [get_full_name $clock_pin_of_flop]
                }
            }
        }
        set captures [lsort -unique $captures]
        foreach corner $corners {
            set macro_arrival [clock_arrival $clock_pin $corner]
            set flop_arrivals {}
            foreach pin $captures {
                set arrival [clock_arrival [get_pins $pin] $corner]
                if {$arrival ne ""} {
                    lappend flop_arrivals $arrival
                }
            }
            lappend lines [format "%-40s %s %-4s macro %6.3f  capture flops %4d mean %6.3f  macro early by %6.3f" \
                $name $port $corner $macro_arrival [llength $flop_arrivals] [mean $flop_arrivals] \
                [expr {[mean $flop_arrivals] - $macro_arrival}]]
        }
    }
}

set report [open $::env(REPORT_FILE) a]
puts $report "\nSRAM clock arrival against the flops that capture its read data (ns)"
puts $report [join $lines \n]
close $report

# PORT REGISTERS AGAINST THE MEAN ARRIVAL
# Sign-off holds the registers on port paths within 300 ps of the mean
# arrival of their clock's registers.
set lines {}
foreach clock {core_clk link_clk} {
    set registers [all_registers -clock $clock -edge_triggered -clock_pins]
    set port_registers {}
    foreach port [get_ports {smp_valid smp_data* seed_valid seed_data* res_ready}] {
        foreach pin [get_fanout -from $port -endpoints_only] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_sequential] && ![get_property $cell is_memory]} {
                lappend port_registers [get_full_name $cell]
            }
        }
    }
    foreach port [get_ports {smp_ready seed_ready res_valid res_data*}] {
        foreach pin [get_fanin -to $port -startpoints_only] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_sequential] && ![get_property $cell is_memory]} {
                lappend port_registers [get_full_name $cell]
            }
        }
    }
    set port_registers [lsort -unique $port_registers]
    foreach corner $corners {
        set arrivals {}
        set port_arrivals {}
        foreach pin $registers {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[get_property [get_cells $cell] is_memory] || [get_property [get_cells $cell] is_clock_gate]} {
                continue
            }
            set arrival [clock_arrival $pin $corner]
            if {$arrival eq ""} {
                continue
            }
            lappend arrivals $arrival
            if {$cell in $port_registers} {
                lappend port_arrivals $arrival
            }
        }
        if {![llength $port_arrivals]} {
            continue
        }
        set center [mean $arrivals]
        lappend lines [format "%-8s %-4s registers %5d mean %6.3f  port registers %4d from %6.3f to %6.3f  worst off mean %6.3f" \
            $clock $corner [llength $arrivals] $center [llength $port_arrivals] \
            [tcl::mathfunc::min {*}$port_arrivals] [tcl::mathfunc::max {*}$port_arrivals] \
            [tcl::mathfunc::max [expr {abs([tcl::mathfunc::min {*}$port_arrivals] - $center)}] \
                                [expr {abs([tcl::mathfunc::max {*}$port_arrivals] - $center)}]]]
    }
}
set report [open $::env(REPORT_FILE) a]
puts $report "\nPort registers against the mean clock arrival (ns)"
puts $report [join $lines \n]
close $report

# PATHS
foreach corner $corners {
    set report [open $::env(REPORT_FILE) a]
    puts $report "\n==== $corner corner"
    close $report
    report_checks -path_delay max -scenes $corner -group_path_count 10 -sort_by_slack -format end \
        >> $::env(REPORT_FILE)
    report_checks -path_delay min -scenes $corner -group_path_count 10 -sort_by_slack -format end \
        >> $::env(REPORT_FILE)
}
report_clock_skew -digits 3 >> $::env(REPORT_FILE)
report_clock_latency -digits 3 >> $::env(REPORT_FILE)
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 >> $::env(REPORT_FILE)
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 >> $::env(REPORT_FILE)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT_FILE)
