set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(CORNER)
set mode $::env(MODE)
set parasitics $::env(PARASITICS)
set report $::env(REPORT_FILE)
source flow/corner_parasitics.tcl

# ONE CORNER
# The SRAM fast views are characterized at -55 C.
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro {2P_512x32 1P_512x64 1P_512x16 1P_256x48 1P_64x64} {
    read_liberty $sram_dir/RM_IHPSG13_${macro}_c2_bm_bist_[string map {m40C m55C} $corner].lib
}
read_db $::env(ODB_FILE)

# PARASITICS
# nominal is the extraction that the flow made before the RC corners: the
# nominal rules and the database's via resistance. corner is the corner's
# own extraction. Anything else names a SPEF file.
set spef [file rootname $report].spef
switch $parasitics {
    nominal {
        extract_parasitics -ext_model_file $::rc_rules
        write_spef $spef
    }
    corner {
        extract_corner $corner $spef
    }
    default {
        set spef $parasitics
    }
}

# CONSTRAINTS
# The port budgets count from the register whose clock arrives nearest the
# mean, which the SDC picks by the timing it sees. The SPEF is therefore
# read before the SDC, as sign-off does, and again after it, because a
# load set by the SDC is not timed until the parasitics are read again.
read_spef $spef
set ::clock_tree_built 1
# The level's mode files (flow/constraints unless CONSTRAINTS names another folder)
if {![info exists ::env(CONSTRAINTS)]} {
    set ::env(CONSTRAINTS) flow/constraints
}
read_sdc $::env(CONSTRAINTS)/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Outputs left open (the spare gates) count as unannotated drivers, though
# they have no wire to annotate.
proc open_outputs {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
                incr count
            }
        }
    }
    return $count
}

with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
        || $unannotated - [open_outputs] > 500} {
    puts "endpoint slack: the parasitics did not reach the timer"
    exit 1
}

# ENDPOINTS
set file [open $report w]
puts $file "mode $mode"
puts $file "corner $corner"
puts $file "parasitics $parasitics"
puts $file [format "worst slack max %.4f ns" [worst_slack -max]]
puts $file [format "worst slack min %.4f ns" [worst_slack -min]]
close $file
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -format end -digits 4 >> $report
report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 -format end -digits 4 >> $report
puts [format "endpoint slack: %s %s %s setup %.3f hold %.3f" $mode $corner $parasitics [worst_slack -max] [worst_slack -min]]
