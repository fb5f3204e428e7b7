set corner $::env(CORNER)
set mode $::env(MODE)
set spef $::env(SPEF_FILE)
set checks $::env(CHECKS)
set endpoint_limit $::env(ENDPOINT_LIMIT)

proc fail {message} {
    puts "crosstalk bound: $message"
    exit 1
}

# COUPLING IN THE SPEF
# The file is checked before anything is timed. A SPEF extracted without
# coupling would time the bound exactly as the plain case and pass unseen.
set nets_file $::env(WORK_DIR)/${mode}_${corner}_nets.tsv
set nets_script [file join [file dirname [file normalize [info script]]] .. scripts crosstalk_nets.py]
if {[catch {exec $::env(PYTHON) $nets_script --spef $spef --out $nets_file} spef_summary]} {
    fail "$spef could not be read: $spef_summary"
}
if {![regexp {coupling capacitors (\d+) coupling ([0-9.]+) pF ground ([0-9.]+) pF} $spef_summary \
        -> coupling_count coupling_total ground_total]} {
    fail "no capacitance summary for $spef: $spef_summary"
}
if {$coupling_count == 0} {
    fail "$spef holds no coupling capacitance"
}
puts $spef_summary

set coupling_of [dict create]
set file [open $nets_file]
while {[gets $file line] >= 0} {
    lassign [split $line "\t"] net total coupling
    dict set coupling_of $net [list $total $coupling]
}
close $file

# LIBRARIES OF THE CORNER
# The SRAM fast views are characterized at -55 C.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro {2P_512x32 1P_512x64 1P_512x16 1P_256x48 1P_64x64} {
    read_liberty $sram_dir/RM_IHPSG13_${macro}_c2_bm_bist_[string map {m40C m55C} $corner].lib
}
read_db $::env(ODB_FILE)

# CONSTRAINTS AND PARASITICS
# As in the hand-off timing, the SPEF is read before the SDC, whose port
# budgets follow the timing it sees, and again after it.
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef

set side_of {setup max hold min}

# PLAIN
foreach check $checks {
    set plain($check) [worst_slack -[dict get $side_of $check]]
}

# BOUND
# Late delays see every coupling capacitor twice and early delays none.
# Without -keep_capacitive_coupling the timer grounds each coupling
# capacitor times the factor, so -max and -min give the two sides under the
# on-chip variation of the constraints.
read_spef -max -coupling_reduction_factor 2.0 $spef
read_spef -min -coupling_reduction_factor 0.0 $spef

proc path_nets {path_end} {
    set nets {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[catch {get_full_name [get_nets -of_objects $pin]} net] || $net eq ""} {
            set net [get_full_name $pin]
        }
        if {$net ni $nets} {
            lappend nets $net
        }
    }
    return $nets
}

proc worst_net {path_end endpoint} {
    global coupling_of spef
    set worst_net ""
    set worst_coupling -1
    foreach net [path_nets $path_end] {
        if {![dict exists $coupling_of $net]} {
            fail "net $net on the path to $endpoint is not in $spef"
        }
        set coupling [lindex [dict get $coupling_of $net] 1]
        if {$coupling > $worst_coupling} {
            set worst_net $net
            set worst_coupling $coupling
        }
    }
    return $worst_net
}

# Worst path to each failing endpoint, as {pin endpoint slack net}
proc failing_endpoints {side} {
    set endpoints {}
    set seen [dict create]
    foreach path_end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 \
            -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path_end slack]
        set pin [get_property $path_end endpoint]
        set endpoint [get_full_name $pin]
        if {$slack >= 0 || [dict exists $seen $endpoint]} {
            continue
        }
        dict set seen $endpoint 1
        lappend endpoints [list $pin $endpoint $slack [worst_net $path_end $endpoint]]
    }
    return $endpoints
}

# SETUP WITHOUT CRPR
# Launch and capture are a cycle apart, so crosstalk on the common clock
# path is not common to both and must get no CRPR credit. The bound is timed
# here with CRPR off, and each launch and capture pair gets back its credit
# in the plain timing further down, which covers the derate alone.
#
# Each endpoint keeps the worst path from each launch point among its first
# paths listed. A launch point past those has no path better than the last one
# listed, and the credit is never negative, so that slack is a floor for the
# endpoint. Candidates run to 1 ns above the worst slack without CRPR, and
# at least to zero, which is more than any credit here. The worst bound must
# end below that limit.
if {"setup" in $checks} {
    set bound_full_credit [worst_slack -max]
    set ::sta_crpr_enabled 0
    set bound_no_crpr [worst_slack -max]
    set candidate_limit [expr {max($bound_no_crpr + 1.0, 0.0)}]
    set launch_paths 20
    set launches [dict create]
    set endpoint_pin [dict create]
    set launch_pin [dict create]
    set floor [dict create]
    set listed [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max $candidate_limit -group_path_count 10000000 \
            -endpoint_path_count $launch_paths -sort_by_slack] {
        set slack [get_property $path_end slack]
        if {$slack >= $candidate_limit} {
            continue
        }
        set pin [get_property $path_end endpoint]
        set endpoint [get_full_name $pin]
        set start_pin [get_property $path_end startpoint]
        set start [get_full_name $start_pin]
        dict set endpoint_pin $endpoint $pin
        dict set launch_pin $start $start_pin
        if {![dict exists $floor $endpoint]} {
            dict set floor $endpoint $candidate_limit
        }
        set group [list $endpoint [get_property [get_property $path_end endpoint_clock] name]]
        dict incr listed $group
        if {[dict get $listed $group] == $launch_paths} {
            dict set floor $endpoint [expr {min([dict get $floor $endpoint], $slack)}]
        }
        if {![dict exists $launches $endpoint $start]} {
            set net ""
            if {$slack < 0} {
                set net [worst_net $path_end $endpoint]
            }
            dict set launches $endpoint $start [list $slack $net]
        }
    }
    set ::sta_crpr_enabled 1
}

# HOLD
# Launch and capture share a clock edge, so the full CRPR credit stands.
if {"hold" in $checks} {
    set bound(hold) [worst_slack -min]
    set hold_failing [failing_endpoints min]
}

# PLAIN AGAIN
# Factor 1 on both sides must give the plain timing back, or the -min and
# -max parasitics are not where the bound assumes.
read_spef -max -coupling_reduction_factor 1.0 $spef
read_spef -min -coupling_reduction_factor 1.0 $spef
foreach check $checks {
    set again [worst_slack -[dict get $side_of $check]]
    if {abs($again - $plain($check)) > 0.0005} {
        fail [format "factor 1 on both sides gives %s slack %.3f ns, the plain reading %.3f ns" \
            $check $again $plain($check)]
    }
}

# PLAIN SLACK OF THE HOLD ROWS
if {"hold" in $checks} {
    set rows {}
    foreach entry $hold_failing {
        lassign $entry pin endpoint slack net
        lappend rows [list $endpoint [get_property $pin slack_min] $slack $net]
    }
    set failing(hold) $rows
}

# PLAIN CRPR CREDIT
proc pair_slack {start_pin pin} {
    set path_end [find_timing_paths -path_delay max -from $start_pin -to $pin]
    if {$path_end eq ""} {
        fail "no plain path from [get_full_name $start_pin] to [get_full_name $pin]"
    }
    return [get_property $path_end slack]
}

if {"setup" in $checks} {
    set plain_slack [dict create]
    set pair_plain [dict create]
    dict for {endpoint starts} $launches {
        set pin [dict get $endpoint_pin $endpoint]
        dict set plain_slack $endpoint [get_property $pin slack_max]
        foreach start [dict keys $starts] {
            dict set pair_plain $endpoint $start [pair_slack [dict get $launch_pin $start] $pin]
        }
    }
    set ::sta_crpr_enabled 0
    set credit [dict create]
    set pair_count 0
    dict for {endpoint starts} $launches {
        set pin [dict get $endpoint_pin $endpoint]
        foreach start [dict keys $starts] {
            set no_crpr [pair_slack [dict get $launch_pin $start] $pin]
            set pair_credit [expr {[dict get $pair_plain $endpoint $start] - $no_crpr}]
            if {$pair_credit < -0.0005} {
                fail [format "plain CRPR credit from %s to %s is %.3f ns, below zero" $start $endpoint $pair_credit]
            }
            dict set credit $endpoint $start $pair_credit
            incr pair_count
        }
    }
    set ::sta_crpr_enabled 1
}

# SIDES APART
# Factor 1 on both sides also passes with -min and -max on one analysis
# point. Taking the early coupling out alone must therefore lower the early
# arrival at a hold endpoint and leave the late one at the worst setup
# endpoint where it was. The worst hold endpoint can be a scan hop whose
# short wires couple to almost nothing (on the base of run 26 its arrival
# fell by 0.9 ps), so the early side is read at the 20 worst hold
# endpoints, and the largest fall counts.
set late_pin [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] endpoint]
set early_pins [lmap path_end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 20] {
    get_property $path_end endpoint
}]
if {![llength $early_pins]} {
    fail "no hold endpoint to read the early side at"
}
set late_before [get_property $late_pin arrival_max]
set early_before [lmap pin $early_pins {get_property $pin arrival_min}]
read_spef -min -coupling_reduction_factor 0.0 $spef
set late_after [get_property $late_pin arrival_max]
set early_after [lmap pin $early_pins {get_property $pin arrival_min}]
if {abs($late_after - $late_before) > 0.0005} {
    fail [format "-min at factor 0 moves the late arrival at %s from %.3f to %.3f ns, so both sides share the parasitics" \
        [get_full_name $late_pin] $late_before $late_after]
}
set fall 0.0
set fall_pin [lindex $early_pins 0]
foreach pin $early_pins before $early_before after $early_after {
    if {$before - $after > $fall} {
        set fall [expr {$before - $after}]
        set fall_pin $pin
    }
}
if {$fall < 0.001} {
    fail [format "-min at factor 0 lowers the early arrival at none of the %d worst hold endpoints by 1 ps or more (at most %.4f ns, at %s), so the early side does not take the -min parasitics" \
        [llength $early_pins] $fall [get_full_name $fall_pin]]
}
puts [format "crosstalk bound: -min at factor 0 lowers the early arrival at %s by %.3f ns, and the late arrival at %s stays" \
    [get_full_name $fall_pin] $fall [get_full_name $late_pin]]

# SETUP BOUND
# The worst launch pair sets each endpoint's slack, unless the floor is
# lower. On the floor the row shows the worst launch pair without CRPR.
if {"setup" in $checks} {
    set rows {}
    set floored 0
    dict for {endpoint starts} $launches {
        set best ""
        dict for {start entry} $starts {
            lassign $entry slack net
            set corrected [expr {$slack + [dict get $credit $endpoint $start]}]
            if {$best eq "" || $corrected < [lindex $best 0]} {
                set best [list $corrected $slack $net]
            }
        }
        lassign $best corrected slack net
        if {[dict get $floor $endpoint] < $corrected} {
            set corrected [dict get $floor $endpoint]
            lassign [lindex [dict values $starts] 0] slack net
            if {$corrected < 0} {
                incr floored
            }
        }
        lappend rows [list $endpoint [dict get $plain_slack $endpoint] [expr {$corrected - $slack}] $slack $corrected $net]
    }
    set rows [lsort -real -index 4 $rows]
    set bound(setup) [lindex $rows 0 4]
    if {$bound(setup) >= $candidate_limit} {
        fail [format "worst setup bound %.3f ns is not below the candidate limit %.3f ns" $bound(setup) $candidate_limit]
    }
    set failing(setup) {}
    foreach row $rows {
        if {[lindex $row 4] < 0} {
            lappend failing(setup) $row
        }
    }
}

foreach check $checks {
    set failing_count($check) [llength $failing($check)]
    set failing($check) [lrange $failing($check) 0 [expr {$endpoint_limit - 1}]]
}

# REPORT
set lines {}
lappend lines "revision $::env(REVISION)" "mode $mode" "corner $corner" "database $::env(ODB_FILE)" "parasitics $spef"
lappend lines [format "coupling %d capacitors %.3f pF, ground %.3f pF" $coupling_count $coupling_total $ground_total]
lappend lines "bound late 2.0 early 0.0"
lappend lines "crpr setup plain credit only, hold full credit"
foreach check $checks {
    lappend lines "" "check $check"
    lappend lines [format "worst slack plain %.3f ns bound %.3f ns" $plain($check) $bound($check)]
    set columns {endpoint plain bound net coupling_pf total_pf share}
    if {$check eq "setup"} {
        lappend lines [format "worst slack bound full credit %.3f ns no crpr %.3f ns" $bound_full_credit $bound_no_crpr]
        lappend lines [format "candidates %d below %.3f ns without crpr, %d launch pairs, %d failing on the floor" \
            [dict size $launches] $candidate_limit $pair_count $floored]
        set columns {endpoint plain credit no_crpr bound net coupling_pf total_pf share}
    }
    lappend lines "failing endpoints $failing_count($check) listed [llength $failing($check)]"
    if {$failing($check) eq {}} {
        continue
    }
    lappend lines [join $columns "\t"]
    foreach row $failing($check) {
        set net [lindex $row end]
        lassign [dict get $coupling_of $net] total coupling
        set share [expr {$total > 0 ? $coupling / $total : 0.0}]
        set fields [list [lindex $row 0]]
        foreach slack [lrange $row 1 end-1] {
            lappend fields [format %.3f $slack]
        }
        lappend fields $net [format %.4f $coupling] [format %.4f $total] [format %.3f $share]
        lappend lines [join $fields "\t"]
    }
}
lappend lines "" "end"

set file [open $::env(REPORT_FILE) w]
puts $file [join $lines "\n"]
close $file
foreach check $checks {
    puts [format "crosstalk bound %s %s %s: worst slack plain %.3f ns bound %.3f ns, %d failing" \
        $mode $corner $check $plain($check) $bound($check) $failing_count($check)]
}
