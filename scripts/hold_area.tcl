read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set limit_percent 8.0

# CELL AREAS
# Fill, decap and antenna cells are left out of the standard-cell area.
# Hold repair names the buffers it inserts hold*, and may also resize a
# buffer that was there before into a delay cell, so every delay cell counts.
set total 0.0
set hold 0.0
set hold_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    set total [expr {$total + $area}]
    if {[string match hold* [$inst getName]] || [string match *dlygate* [$master getName]]} {
        set hold [expr {$hold + $area}]
        incr hold_cells
    }
}

# RESULT
if {$total == 0.0} {
    puts "hold area: no standard cells in $::env(ODB_FILE)"
    exit 1
}
set percent [expr {100.0 * $hold / $total}]
puts [format "hold area: %d cells, %.1f um2 of %.1f um2 standard-cell area, %.2f%% (limit %.1f%%)" \
    $hold_cells $hold $total $percent $limit_percent]
if {$percent > $limit_percent} {
    puts "hold area: FAIL"
    exit 1
}
