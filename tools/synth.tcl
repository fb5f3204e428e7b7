# gatesyn tools/synth.tcl DESIGN_JSON OUT_DIR THREADS
lassign $argv design_json out_dir threads
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# DESIGN DESCRIPTION
# The interpreter has no JSON package. Nested objects are dropped first, so
# that the keys found are the top-level ones (bench has its own files).
proc top_level_json {path} {
    set channel [open $path r]
    set text [string trim [read $channel]]
    close $channel
    set text [string range $text 1 end-1]
    while {[regsub -all {\{[^{}]*\}} $text null text]} {}
    return $text
}

proc json_string {text key} {
    if {![regexp "\"$key\"\\s*:\\s*\"(\[^\"\]*)\"" $text -> value]} {
        error "design description has no string \"$key\""
    }
    return $value
}

proc json_list {text key} {
    if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $text -> body]} {
        error "design description has no list \"$key\""
    }
    return [regexp -all -inline {[^\s",]+} $body]
}

set design [top_level_json $design_json]
set top [json_string $design top]
set sources [json_list $design files]
set include_dirs [json_list $design inc]

# LIBRARIES
# Slow corner first, since the first library sets the units. Macros last.
set_thread_count $threads
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_512x16_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}
foreach macro $macros {
    read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# The technology LEF gives real wire figures in place of the wire load model.
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $pdk/sg13g2_sram/lef/$macro.lef
}

# CELLS
# Scan flops are left to the swap after the floorplan. The other cells are
# the ones the kit's flow bars. The clock gate stays usable because the RTL
# instantiates it.
set_dont_use {sg13g2_sdfrbp* sg13g2_sdfbbp* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_port_buffer sg13g2_buf_1

# REGISTERS
# Registers keep their names and values as written, so that the final
# netlist can be compared with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
set include_options {}
foreach dir $include_dirs {
    lappend include_options -include $dir
}
read_rtl -top $top {*}$include_options {*}$sources
link_design

# CONSTRAINTS
# The level's func constraints (flow/constraints unless CONSTRAINTS names
# another folder, as for the speed grade)
set constraints flow/constraints
if {[info exists ::env(CONSTRAINTS)]} {
    set constraints $::env(CONSTRAINTS)
}
# A grade's folder links to the shared common.sdc, which synthesis reads
# only in a folder that it is allowed.
read_sdc -read_dir /opt/signoff -read_dir flow/constraints $constraints/func.sdc

# An always-enabled gate would otherwise be folded into its clock.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# SYNTHESIS
# The inner stages guide the equivalence check of later netlists.
file mkdir $out_dir
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt

# AREA REPORT
# The outline counts every flop at the area of the scan flop that replaces
# it after the floorplan (sg13g2_sdfrbpq_1).
set scan_flop_area [get_property [get_lib_cells sg13g2_sdfrbpq_1] area]
set cells 0
set buffers 0
set flops 0
set macro_count 0
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        incr macro_count
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[get_property $cell is_buffer]} {
        incr buffers
    }
    if {[regexp {^sg13g2_dfrbpq?_[0-9]+$} $master]} {
        incr flops
        set scan_area [expr {$scan_area + $scan_flop_area}]
    } else {
        set scan_area [expr {$scan_area + $area}]
    }
}
set report [open $out_dir/area.txt w]
puts $report "top $top"
puts $report "cells $cells"
puts $report "cells_without_buffers [expr {$cells - $buffers}]"
puts $report "buffers $buffers"
puts $report "flops $flops"
puts $report "macros $macro_count"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "scan_cell_area_um2 %.1f" $scan_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
close $report
