set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {2P_512x32 1P_512x64 1P_512x16 1P_256x48 1P_64x64} {
    read_liberty $sram_dir/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(CONSTRAINTS)/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# LIMITS
# A read port whose path from the clock pin misses READ_TARGET_NS of setup
# slack with ideal clocks is clocked early by the difference. The target
# holds a reserve for the derate on the longer clock path and for routing.
# The advance takes as much setup from the port's own inputs (address,
# data, mask and enables) and as much hold from the read data's capture,
# so each keeps its reserve.
set read_target $::env(READ_TARGET_NS)
set input_reserve $::env(INPUT_RESERVE_NS)
set hold_reserve $::env(HOLD_RESERVE_NS)

proc worst {selection delay} {
    set paths [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

proc pins_of {sram names} {
    set pins {}
    foreach name $names {
        foreach pin [get_pins -quiet $sram/$name] {
            lappend pins $pin
        }
    }
    return $pins
}

proc show {value} {
    if {$value eq ""} {
        return -
    }
    format %.3f $value
}

# CLOCK PINS
set report [open $::env(REPORT_FILE) w]
puts $report "# Generated file: SRAM clock advances derived by scripts/sram_advance.tcl from $::env(SOURCE_NOTE), slow corner, ideal clocks"
puts $report "# read target $read_target ns, input reserve $input_reserve ns, hold reserve $hold_reserve ns"
puts $report [join {pin read_setup_ns input_setup_ns enable_setup_ns input_hold_ns read_hold_ns advance_ns bound} \t]
set count 0
foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] isBlock] ? [string map {\\ ""} [$inst getName]] : [continue]}}]] {
    foreach port {A B} {
        set clock_pin [get_pins -quiet $inst/${port}_CLK]
        if {![llength $clock_pin]} {
            continue
        }
        set read_data [pins_of $inst ${port}_DOUT*]
        set inputs [pins_of $inst [list ${port}_ADDR* ${port}_DIN* ${port}_BM* ${port}_MEN ${port}_WEN ${port}_REN]]
        set enables [pins_of $inst [list ${port}_MEN ${port}_WEN ${port}_REN]]
        set read_setup [worst [list -through $read_data] max]
        set read_hold [worst [list -through $read_data] min]
        set input_setup [worst [list -to $inputs] max]
        set enable_setup [worst [list -to $enables] max]
        set input_hold [worst [list -to $inputs] min]
        if {$read_setup eq "" || $input_setup eq ""} {
            puts "sram advance: $inst/${port}_CLK has no timed read or input path, left out"
            continue
        }

        set advance 0.0
        set bound "read met"
        if {$read_setup < $read_target} {
            set advance [expr {$read_target - $read_setup}]
            set bound "read target"
            if {$input_setup - $input_reserve < $advance} {
                set advance [expr {$input_setup - $input_reserve}]
                set bound "input setup"
            }
            if {$read_hold ne "" && $read_hold - $hold_reserve < $advance} {
                set advance [expr {$read_hold - $hold_reserve}]
                set bound "read hold"
            }
            set advance [expr {max(0.0, round($advance * 100) / 100.0)}]
        }
        puts $report [join [list $inst/${port}_CLK [show $read_setup] [show $input_setup] [show $enable_setup] \
            [show $input_hold] [show $read_hold] [format %.2f $advance] $bound] \t]
        puts [format "sram advance: %s/%s_CLK read %s, inputs %s, advance %.2f ns (%s)" $inst $port \
            [show $read_setup] [show $input_setup] $advance $bound]
        incr count
    }
}
close $report
if {!$count} {
    puts "sram advance: no SRAM clock pin timed"
    exit 1
}
