# CLOCK-PIN SLEW AT THE TYPICAL CORNER
# Sign-off bounds the slew at every clock pin of a register, SRAM or clock
# gate at 150 ps at the typical corner. The flow repairs at the slow and
# fast corners only, so this session loads the typical corner alone, as
# sign-off does, times the routed layout on its own nominal extraction
# (flow/corner_parasitics.tcl) and lists every clock net that ends on such
# pins, with its driver, its sinks and its worst sink slew.
#
# ODB_FILE, SDC_FILE: the routed layout and its constraints
# REPORT_FILE: one line a clock net, worst first:
#     net DRIVER MASTER NET SINKS SLEW_PS PIN
# and a last line "worst SLEW_PS PIN NETS_OVER_BOUND"
# SLEW_BOUND_PS: the bound that the line counts nets over
set flow_dir [file dirname [info script]]
set stdcell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

define_corners typ
read_liberty -corner typ $stdcell_lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {2P_512x32 1P_512x64 1P_512x16 1P_256x48 1P_64x64} {
    read_liberty -corner typ $sram_lib/RM_IHPSG13_${macro}_c2_bm_bist_typ_1p20V_25C.lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# A given SPEF (SPEF_FILE) is timed in place of the extraction, so that the
# list can be compared with sign-off's own parasitics.
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef -corner typ $::env(SPEF_FILE)
} else {
    source $platform/setRC.tcl
    source $flow_dir/corner_parasitics.tcl
    extract_corners [list typ [file rootname $::env(REPORT_FILE)]_typ.spef]
}

set block [ord::get_db_block]
set bound [expr {$::env(SLEW_BOUND_PS) * 1e-3}]

# CLOCK NETS
# Traced from each clock port through buffers, inverters and clock gates.
# A sink is any other cell's pin on the net; buffer and inverter inputs
# are sinks of the tree, not clock pins, and are left out of the slew.
set lines {}
set worst 0.0
set worst_pin ""
set over 0
set pending {}
foreach port {core_clk link_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock slew: no net on port $port"
    }
    lappend pending [$bterm getNet]
}
set seen {}
set clock_pins 0
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set driver ""
    set sinks 0
    set slew 0.0
    set slew_pin ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
            continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master] || [string match *lgcp* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
            if {![string match *lgcp* $master]} {
                continue
            }
        }
        set name [$inst getName]/[[$iterm getMTerm] getName]
        set pin [get_pins $name]
        if {![llength $pin]} {
            error "clock slew: no timing pin $name"
        }
        set pin_slew [get_property $pin slew_max]
        if {$pin_slew eq "" || $pin_slew <= 0} {
            error "clock slew: no slew at $name"
        }
        incr sinks
        incr clock_pins
        if {$pin_slew > $slew} {
            set slew $pin_slew
            set slew_pin $name
        }
    }
    if {$sinks == 0} {
        continue
    }
    if {$driver eq ""} {
        set driver_name [$net getName]
        set driver_master port
    } else {
        set driver_name [$driver getName]
        set driver_master [[$driver getMaster] getName]
    }
    lappend lines [list $slew $driver_name $driver_master [$net getName] $sinks $slew_pin]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $slew_pin
    }
    if {$slew > $bound} {
        incr over
    }
}
if {$clock_pins == 0} {
    error "clock slew: no clock pin found"
}

set report [open $::env(REPORT_FILE).new w]
foreach line [lsort -real -decreasing -index 0 $lines] {
    lassign $line slew driver master net sinks pin
    puts $report [format "net %s %s %s %d %.1f %s" $driver $master $net $sinks [expr {$slew * 1e3}] $pin]
}
puts $report [format "worst %.1f %s %d" [expr {$worst * 1e3}] $worst_pin $over]
close $report
file rename -force $::env(REPORT_FILE).new $::env(REPORT_FILE)
puts [format "clock slew: %d clock pins on %d nets, worst typical %.1f ps at %s, %d nets over %s ps" \
    $clock_pins [llength $lines] [expr {$worst * 1e3}] $worst_pin $over $::env(SLEW_BOUND_PS)]
