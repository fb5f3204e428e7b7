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

foreach check $checks {
    set side [dict get $side_of $check]
    set bound($check) [worst_slack -$side]
    set failing($check) {}
    set seen [dict create]
    foreach path_end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 \
            -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path_end slack]
        set endpoint_pin [get_property $path_end endpoint]
        set endpoint [get_full_name $endpoint_pin]
        if {$slack >= 0 || [dict exists $seen $endpoint]} {
            continue
        }
        dict set seen $endpoint 1
        if {[llength $failing($check)] >= $endpoint_limit} {
            continue
        }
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
        lappend failing($check) [list $endpoint_pin $endpoint $slack $worst_net]
    }
    set failing_count($check) [dict size $seen]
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

# REPORT
set lines {}
lappend lines "revision $::env(REVISION)" "mode $mode" "corner $corner" "database $::env(ODB_FILE)" "parasitics $spef"
lappend lines [format "coupling %d capacitors %.3f pF, ground %.3f pF" $coupling_count $coupling_total $ground_total]
lappend lines "bound late 2.0 early 0.0"
foreach check $checks {
    set side [dict get $side_of $check]
    lappend lines "" "check $check"
    lappend lines [format "worst slack plain %.3f ns bound %.3f ns" $plain($check) $bound($check)]
    lappend lines "failing endpoints $failing_count($check) listed [llength $failing($check)]"
    if {$failing($check) eq {}} {
        continue
    }
    lappend lines [join {endpoint plain bound net coupling_pf total_pf share} "\t"]
    foreach entry $failing($check) {
        lassign $entry pin endpoint slack net
        set plain_slack [get_property $pin slack_$side]
        lassign [dict get $coupling_of $net] total coupling
        set share [expr {$total > 0 ? $coupling / $total : 0.0}]
        lappend lines [format "%s\t%.3f\t%.3f\t%s\t%.4f\t%.4f\t%.3f" $endpoint $plain_slack $slack $net \
            $coupling $total $share]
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
