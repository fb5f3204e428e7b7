set corner $::env(CORNER)
set spef $::env(SPEF_FILE)

proc fail {message} {
    puts "crosstalk charge: $message"
    exit 1
}

# COUPLING BY NET
set nets_script [file join [file dirname [file normalize [info script]]] .. scripts crosstalk_nets.py]
set coupling_file [file rootname $::env(NET_FILE)]_coupling.tsv
if {[catch {exec $::env(PYTHON) $nets_script --spef $spef --out $coupling_file} summary]} {
    fail "$spef could not be read: $summary"
}
set coupling_of [dict create]
set file [open $coupling_file]
while {[gets $file line] >= 0} {
    lassign [split $line "\t"] net total coupling
    dict set coupling_of $net [list $total $coupling]
}
close $file
if {![regexp {coupling capacitors (\d+)} $summary -> capacitors] || $capacitors == 0} {
    fail "$spef holds no coupling capacitance"
}

# LIBRARIES, LAYOUT AND CONSTRAINTS
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro {2P_512x32 1P_512x64 1P_512x16 1P_256x48 1P_64x64} {
    read_liberty $sram_dir/RM_IHPSG13_${macro}_c2_bm_bist_[string map {m40C m55C} $corner].lib
}
read_db $::env(ODB_FILE)
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef

# net_of PIN: the name of the net on a pin
proc net_of {pin} {
    if {[catch {get_full_name [get_nets -of_objects $pin]} net] || $net eq ""} {
        return ""
    }
    return $net
}

proc add {name key value} {
    upvar $name table
    if {[dict exists $table $key]} {
        set value [expr {[dict get $table $key] + $value}]
    }
    dict set table $key $value
}

# clock_input CELL: the cell's clock input, or the only input of a clock
# buffer or inverter
proc clock_input {cell} {
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] == 1} {
        return $inputs
    }
    # An SRAM's BIST clock pins are tied low, so its clock is the first
    # clock pin that no tie cell drives.
    foreach pin $inputs {
        if {![get_property $pin is_clock]} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {$driver ne "" && [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
            continue
        }
        return $pin
    }
    return ""
}

# clock_stages PIN: the clock network from the source to a register's
# clock pin, as {net input_pin load_pin} stages, where input_pin is the
# driving cell's input (or the port) and load_pin the next cell's input
proc clock_stages {pin} {
    set stages {}
    set load $pin
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"]
        if {$driver eq ""} {
            set port [get_ports -quiet -of_objects [get_nets -of_objects $load]]
            if {$port eq ""} {
                fail "no driver on the clock net of [get_full_name $load]"
            }
            set stages [linsert $stages 0 [list [net_of $load] $port $load]]
            return $stages
        }
        set cell [get_cells -of_objects $driver]
        set inputs [clock_input $cell]
        # A tie cell ends the trace
        if {![llength $inputs]} {
            return $stages
        }
        if {[llength $inputs] != 1} {
            fail "clock cell [get_full_name $cell] has [llength $inputs] inputs"
        }
        set stages [linsert $stages 0 [list [net_of $load] [lindex $inputs 0] $load]]
        set load [lindex $inputs 0]
    }
    fail "clock path to [get_full_name $pin] deeper than 64 cells"
}

# stage_arrivals STAGES SIDE: arrivals at the stages' pins, by name
proc stage_arrivals {stages side} {
    set arrivals [dict create]
    foreach stage $stages {
        foreach pin [lrange $stage 1 2] {
            dict set arrivals [get_full_name $pin] [get_property $pin arrival_$side]
        }
    }
    return $arrivals
}

# DRIVERS OVER THEIR LOAD LIMIT
# A sized cell loads its own driver more. Every driver over 0.9 of its
# cell's Liberty limit at this corner is listed, as the routed sizing
# stage does for the flow's repair.
set liberty_limit [dict create]
set library [open $platform/lib/sg13g2_stdcell_$corner.lib]
set cell ""
while {[gets $library line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
        continue
    }
    if {$cell ne "" && ![dict exists $liberty_limit $cell]
            && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)\s*;} $line -> limit]} {
        dict set liberty_limit $cell $limit
    }
}
close $library
if {![dict exists $liberty_limit sg13g2_buf_1]} {
    fail "no load limit for sg13g2_buf_1 in the $corner library"
}
set_max_capacitance [expr {0.9 * [dict get $liberty_limit sg13g2_buf_1]}] [current_design]
with_output_to_variable text {report_check_types -max_capacitance -violators -digits 4}
set file [open [file rootname $::env(NET_FILE)]_loads.tsv w]
puts $file "driver\tcell\tload_ff\tlimit_ff"
set loads 0
foreach line [split $text \n] {
    if {[regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> name pin limit load slack]} {
        set master [get_property [get_cells $name] ref_name]
        if {[dict exists $liberty_limit $master] && $load <= 0.9 * [dict get $liberty_limit $master]} {
            continue
        }
        puts $file [format "%s\t%s\t%.1f\t%.1f" [string map {\\ ""} $name] $master [expr {$load * 1e3}] \
            [expr {0.9 * [dict get $liberty_limit $master] * 1e3}]]
        incr loads
    } elseif {[regexp {VIOLATED} $line]} {
        fail "unread line of the load report: $line"
    }
}
close $file
puts "crosstalk charge: $loads drivers over 0.9 of their load limit"

# FAILING ENDPOINTS UNDER THE BOUND
# Setup is timed as the bound times it. CRPR is off, because coupling on
# the common clock path is not common to launch and capture, which are a
# cycle apart, and each launch point then gets back the plain CRPR credit
# of its own pair. An endpoint keeps the worst path from each launch point
# among its first 20, and its slack is the worst of these corrected, or the
# 20th path's slack without CRPR where that is lower. Run 22 took the
# credit of the worst path's launch point alone, and one endpoint that the
# rounds passed failed the bound through another launch point.
read_spef -max -coupling_reduction_factor 2.0 $spef
read_spef -min -coupling_reduction_factor 0.0 $spef
set ::sta_crpr_enabled 0
# An endpoint fails below TARGET_NS. Without CRPR no slack is higher, so
# every pair that fails is among these paths.
set target [expr {[info exists ::env(TARGET_NS)] ? $::env(TARGET_NS) : 0.0}]
set limit $target
set launch_paths 20
set pairs [dict create]
set floor [dict create]
set listed [dict create]
set launch_cache [dict create]
set capture_cache [dict create]
set path_count 0
foreach path_end [find_timing_paths -path_delay max -slack_max $limit -group_path_count 10000000 \
        -endpoint_path_count $launch_paths -sort_by_slack] {
    set slack [get_property $path_end slack]
    if {$slack >= $limit} {
        continue
    }
    incr path_count
    set end_pin [get_property $path_end endpoint]
    set endpoint [get_full_name $end_pin]
    set start_pin [get_property $path_end startpoint]
    set start [get_full_name $start_pin]
    set group [list $endpoint [get_property [get_property $path_end endpoint_clock] name]]
    dict incr listed $group
    if {[dict get $listed $group] == $launch_paths} {
        set value $slack
        if {[dict exists $floor $endpoint]} {
            set value [expr {min($value, [dict get $floor $endpoint])}]
        }
        dict set floor $endpoint $value
    }
    if {[dict exists $pairs $endpoint $start]} {
        continue
    }
    set points {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        lappend points [list $pin [get_property $point arrival]]
    }
    set launch_pin ""
    if {[get_cells -quiet -of_objects $start_pin] ne ""} {
        set launch_pin [clock_input [get_cells -of_objects $start_pin]]
    }
    set launch_key [expr {$launch_pin eq "" ? "" : [get_full_name $launch_pin]}]
    if {![dict exists $launch_cache $launch_key]} {
        set stages {}
        if {$launch_pin ne ""} {
            set stages [clock_stages $launch_pin]
        }
        dict set launch_cache $launch_key [list $stages [stage_arrivals $stages max]]
    }
    set capture [get_property $path_end endpoint_clock_pin]
    set capture_key [expr {$capture eq "" ? "" : [get_full_name $capture]}]
    if {![dict exists $capture_cache $capture_key]} {
        set stages {}
        if {$capture ne ""} {
            set stages [clock_stages $capture]
        }
        dict set capture_cache $capture_key [list $stages [stage_arrivals $stages min]]
    }
    lassign [dict get $launch_cache $launch_key] launch_stages launch_bound
    lassign [dict get $capture_cache $capture_key] capture_stages capture_bound
    dict set pairs $endpoint $start [dict create endpoint $endpoint start $start_pin end $end_pin slack $slack \
        launch_pin $launch_pin points $points launch $launch_stages capture $capture_stages \
        launch_bound $launch_bound capture_bound $capture_bound]
}
set pair_count 0
foreach endpoint [dict keys $pairs] {
    incr pair_count [dict size [dict get $pairs $endpoint]]
}
puts "crosstalk charge: [dict size $pairs] endpoints below $limit ns under the bound at $corner without CRPR,\
    $path_count paths, $pair_count launch pairs"

# HOLD UNDER THE BOUND
# Launch and capture share a clock edge, so the full CRPR credit stands.
set ::sta_crpr_enabled 1
set hold_bound [worst_slack -min]
set hold_failing 0
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 \
        -endpoint_path_count 1] {
    if {[get_property $path_end slack] < 0} {
        incr hold_failing
    }
}
puts [format "crosstalk charge: hold under the bound at %s %.3f ns, %d endpoints failing" $corner $hold_bound \
    $hold_failing]

# PLAIN CRPR CREDIT OF EACH PAIR
# The worst plain path of the pair with CRPR and without it, as the bound
# takes it
read_spef -max -coupling_reduction_factor 1.0 $spef
read_spef -min -coupling_reduction_factor 1.0 $spef
proc pair_slack {start_pin end_pin} {
    set path_end [find_timing_paths -path_delay max -from $start_pin -to $end_pin]
    if {$path_end eq ""} {
        fail "no plain path from [get_full_name $start_pin] to [get_full_name $end_pin]"
    }
    return [get_property $path_end slack]
}
set with_crpr [dict create]
dict for {endpoint starts} $pairs {
    dict for {start entry} $starts {
        dict set with_crpr $endpoint $start [pair_slack [dict get $entry start] [dict get $entry end]]
    }
}
set ::sta_crpr_enabled 0
set credit_of [dict create]
dict for {endpoint starts} $pairs {
    dict for {start entry} $starts {
        set credit [expr {[dict get $with_crpr $endpoint $start] - [pair_slack [dict get $entry start] [dict get $entry end]]}]
        if {$credit < -0.0005} {
            fail [format "plain CRPR credit from %s to %s is %.3f ns, below zero" $start $endpoint $credit]
        }
        dict set credit_of $endpoint $start $credit
    }
}

# growth_of ENTRY: the plain slack of the bound's path without CRPR and
# the growth of each net on it under the bound, as {plain growth}. The
# plain path takes the same launch pin, every pin of the path and the same
# endpoint, so that it is the bound's path.
proc growth_of {entry} {
    set throughs {}
    foreach point [lrange [dict get $entry points] 1 end-1] {
        lappend throughs -through [lindex $point 0]
    }
    set plain_end [find_timing_paths -path_delay max -from [dict get $entry start] {*}$throughs -to [dict get $entry end]]
    if {$plain_end eq ""} {
        fail "no plain path along the bound's path to [dict get $entry endpoint]"
    }
    set plain_points [get_property $plain_end points]
    if {[llength $plain_points] != [llength [dict get $entry points]]} {
        fail "the plain path to [dict get $entry endpoint] has [llength $plain_points] points, the bound's [llength [dict get $entry points]]"
    }

    # Data path: the growth of each stage, from a cell's input to the next
    # cell's input, goes to the net that the cell drives. A slower slew
    # also slows the next cell, which is charged to the next net.
    set growth [dict create]
    set previous 0.0
    set launch_pin [dict get $entry launch_pin]
    if {$launch_pin ne ""} {
        set name [get_full_name $launch_pin]
        set previous [expr {[dict get $entry launch_bound $name] - [get_property $launch_pin arrival_max]}]
    }
    # An output port at the path's end loads its net as a cell input does
    # (the wire from the port register's buffer to the pin of seed_ready or
    # smp_ready, which went uncharged on the third revision of run 27).
    set first [lindex [dict get $entry points] 0]
    set last [lindex [dict get $entry points] end]
    foreach point [dict get $entry points] plain_point $plain_points {
        lassign $point pin bound_arrival
        set delta [expr {$bound_arrival - [get_property $plain_point arrival]}]
        set direction [get_property $pin direction]
        if {$point eq $last && $direction eq "output" && [get_ports -quiet [get_full_name $pin]] ne ""} {
            set direction input
        }
        if {$direction eq "input" && $point ne $first} {
            add growth "data [net_of $pin]" [expr {$delta - $previous}]
        }
        if {$direction eq "input"} {
            set previous $delta
        }
    }

    # Clock paths: the launch clock's late arrival and the capture clock's
    # early arrival, stage by stage
    foreach side {launch capture} analysis {max min} sign {1 -1} {
        set arrivals [dict get $entry ${side}_bound]
        foreach stage [dict get $entry $side] {
            lassign $stage net input load
            set in_name [get_full_name $input]
            set load_name [get_full_name $load]
            set bound_delay [expr {[dict get $arrivals $load_name] - [dict get $arrivals $in_name]}]
            set plain_delay [expr {[get_property $load arrival_$analysis] - [get_property $input arrival_$analysis]}]
            if {[get_ports -quiet $in_name] ne ""} {
                set bound_delay [dict get $arrivals $load_name]
                set plain_delay [get_property $load arrival_$analysis]
            }
            add growth "$side $net" [expr {$sign * ($bound_delay - $plain_delay)}]
        }
    }
    return [list [get_property $plain_end slack] $growth]
}

# CHARGES
# An endpoint's failing pairs are charged, each net with the largest
# growth that it adds to any of them. On the floor, every pair listed is.
# An endpoint that passes is charged nothing, and its row shows its worst
# pair.
set rows {}
set charges {}
set pair_charges {}
set nets [dict create]
set worst_gap 0.0
set floored 0
dict for {endpoint starts} $pairs {
    set worst ""
    dict for {start entry} $starts {
        set corrected [expr {[dict get $entry slack] + [dict get $credit_of $endpoint $start]}]
        if {$worst eq "" || $corrected < [lindex $worst 0]} {
            set worst [list $corrected $start]
        }
    }
    lassign $worst slack worst_start
    set on_floor [expr {[dict exists $floor $endpoint] && [dict get $floor $endpoint] < $slack}]
    if {$on_floor} {
        set slack [dict get $floor $endpoint]
        if {$slack < $target} {
            incr floored
        }
    }
    set fails [expr {$slack < $target}]
    set charged [dict create]
    set row ""
    dict for {start entry} $starts {
        set corrected [expr {[dict get $entry slack] + [dict get $credit_of $endpoint $start]}]
        set take [expr {$corrected < $target || ($fails && $on_floor)}]
        if {!$take && $start ne $worst_start} {
            continue
        }
        lassign [growth_of $entry] plain growth
        set total 0.0
        foreach value [dict values $growth] {
            set total [expr {$total + $value}]
        }
        # An SRAM input's setup grows with its slew, which no stage holds.
        # Where SETUP_GAP is set, that part of the slack lost is charged to
        # the net at the pin of a cell that SETUP_GAP_CELLS names (the SRAMs
        # unless it is given).
        set end_cell [get_cells -quiet -of_objects [dict get $entry end]]
        set gap_cells [expr {[info exists ::env(SETUP_GAP_CELLS)] ? $::env(SETUP_GAP_CELLS) : "RM_IHPSG13_*"}]
        set gap_end 0
        if {$end_cell ne ""} {
            foreach pattern $gap_cells {
                if {[string match $pattern [get_property $end_cell ref_name]]} {
                    set gap_end 1
                }
            }
        }
        if {[info exists ::env(SETUP_GAP)] && $gap_end} {
            set gap [expr {($plain - [dict get $entry slack]) - $total}]
            if {$gap > 0} {
                add growth "data [net_of [dict get $entry end]]" $gap
                set total [expr {$total + $gap}]
            }
        }
        set worst_gap [expr {max($worst_gap, abs(($plain - [dict get $entry slack]) - $total))}]
        if {$start eq $worst_start} {
            set row [list $endpoint [dict get $entry slack] $plain $total $growth [dict get $credit_of $endpoint $start] \
                $slack $fails [dict size $starts]]
        }
        if {$take} {
            dict for {key value} $growth {
                if {![dict exists $charged $key] || $value > [dict get $charged $key]} {
                    dict set charged $key $value
                }
            }
            set pair_slack [expr {$fails && $on_floor ? $slack : $corrected}]
            lappend pair_charges [list $endpoint $start $pair_slack $growth]
        }
    }
    lappend rows $row
    if {!$fails} {
        continue
    }
    lappend charges [list $endpoint $slack $charged]
    dict for {key value} $charged {
        lassign $key side net
        dict lappend nets $net [list $endpoint $side $value $slack]
    }
}
set ::sta_crpr_enabled 1

# REPORTS
# Per endpoint, its worst pair: its slack under the bound without CRPR,
# the plain slack of the same path without CRPR, the growth charged to
# nets, the pair's plain CRPR credit, and the endpoint's slack as the bound
# takes it over all its pairs. The growth of each pair timed must make up
# the slack it lost, or a stage was missed.
set file [open $::env(ENDPOINT_FILE) w]
puts $file "endpoint\tbound\tplain\tcharged\tcredit\tfailing\tslack\tpairs\tnets"
set failing 0
foreach row [lsort -real -index 6 $rows] {
    lassign $row endpoint bound plain total growth credit slack fails count
    incr failing $fails
    set listed [lsort -real -decreasing -index 1 [lmap {key value} $growth {list $key $value}]]
    set parts [lmap item [lrange $listed 0 7] {format "%s %.3f" [lindex $item 0] [lindex $item 1]}]
    puts $file [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%d\t%.3f\t%d\t%s" $endpoint $bound $plain $total $credit $fails \
        $slack $count [join $parts ", "]]
}
close $file
puts [format "crosstalk charge: charged growth lies within %.3f ns of the slack lost on every pair timed" $worst_gap]
if {$worst_gap > 0.1} {
    fail [format "charged growth differs from the slack lost by up to %.3f ns" $worst_gap]
}
set worst_setup none
if {[llength $rows]} {
    set worst_setup [format %.3f [lindex [lsort -real -index 6 $rows] 0 6]]
}
puts "crosstalk charge: setup under the bound at $corner, worst endpoint $worst_setup, $floored endpoints on the floor"

# Every failing endpoint with the growth of each net on its path
set file [open [file rootname $::env(NET_FILE)]_charges.tsv w]
puts $file "endpoint\tslack\tside\tnet\tgrowth"
foreach charge $charges {
    lassign $charge endpoint slack growth
    dict for {key value} $growth {
        lassign $key side net
        puts $file [format "%s\t%.4f\t%s\t%s\t%.4f" $endpoint $slack $side $net $value]
    }
}
close $file

# CHARGES BY LAUNCH PAIR
# Each failing pair with the growth of each net on its own path, so that a
# plan can cure every pair from the nets that lie on it
if {[info exists ::env(PAIR_CHARGE_FILE)]} {
    set file [open $::env(PAIR_CHARGE_FILE) w]
    puts $file "endpoint\tstart\tslack\tside\tnet\tgrowth"
    foreach charge $pair_charges {
        lassign $charge endpoint start slack growth
        dict for {key value} $growth {
            lassign $key side net
            puts $file [format "%s\t%s\t%.4f\t%s\t%s\t%.4f" $endpoint $start $slack $side $net $value]
        }
    }
    close $file
}

set file [open $::env(NET_FILE) w]
puts $file "net\tendpoints\tgrowth_max\tgrowth_sum\tsides\ttotal_ff\tcoupling_ff\tdriver\tcell"
set table {}
set threshold [expr {[info exists ::env(GROWTH_MIN)] ? $::env(GROWTH_MIN) : 0.02}]
dict for {net charges} $nets {
    set covered 0
    set largest 0.0
    set sum 0.0
    set sides {}
    foreach charge $charges {
        lassign $charge endpoint side value
        if {$value >= $threshold} {
            incr covered
        }
        set largest [expr {max($largest, $value)}]
        set sum [expr {$sum + $value}]
        if {$side ni $sides} {
            lappend sides $side
        }
    }
    if {!$covered} {
        continue
    }
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    set cell -
    set driver_name -
    if {$driver ne ""} {
        set instance [get_cells -of_objects $driver]
        set driver_name [get_full_name $instance]
        set cell [get_property $instance ref_name]
    }
    lassign [expr {[dict exists $coupling_of $net] ? [dict get $coupling_of $net] : {0 0}}] total coupling
    lappend table [list $net $covered $largest $sum [join $sides ,] [expr {$total * 1e3}] [expr {$coupling * 1e3}] \
        $driver_name $cell]
}
foreach row [lsort -integer -decreasing -index 1 [lsort -real -decreasing -index 3 $table]] {
    lassign $row net covered largest sum sides total coupling driver cell
    puts $file [format "%s\t%d\t%.3f\t%.3f\t%s\t%.1f\t%.1f\t%s\t%s" $net $covered $largest $sum $sides \
        $total $coupling $driver $cell]
}
close $file
puts "crosstalk charge: $failing endpoints fail below $target ns with the plain CRPR credit of each pair, [llength $table] nets grow by $threshold ns or more on their paths"

# TRANSITIONS OF COUPLED PAIRS
# Each victim with much coupling to a net whose driver the ECO made
# stronger, with the worst plain transition on each net
if {[info exists ::env(PAIRS_FILE)] && $::env(PAIRS_FILE) ne ""} {
    proc net_slew {name} {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            fail "no net $name"
        }
        set worst 0.0
        foreach pin [get_pins -quiet -of_objects $net] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        return $worst
    }
    proc net_driver {name} {
        set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
        if {$driver eq ""} {
            return [list - -]
        }
        set instance [get_cells -of_objects $driver]
        list [get_full_name $instance] [get_property $instance ref_name]
    }
    set pairs [open $::env(PAIRS_FILE)]
    set file [open [file rootname $::env(NET_FILE)]_transitions.tsv w]
    puts $file "victim\taggressor\tcoupling_ff\tvictim_ns\taggressor_ns\tvictim_driver\tvictim_cell\tratio"
    set count 0
    gets $pairs header
    while {[gets $pairs line] >= 0} {
        lassign [split $line "\t"] victim aggressor coupling
        set victim_slew [net_slew $victim]
        set aggressor_slew [net_slew $aggressor]
        lassign [net_driver $victim] driver cell
        puts $file [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s\t%.2f" $victim $aggressor $coupling $victim_slew $aggressor_slew \
            $driver $cell [expr {$victim_slew / max($aggressor_slew, 1e-6)}]]
        incr count
    }
    close $pairs
    close $file
    puts "crosstalk charge: transitions of $count coupled pairs"
}
