# DESIGN
# The whole design is read from DEF and checked by the router's own rules
# in the box around the changed wiring.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

# RULES IN THE CHANGED AREA
set file [open $::env(CHANGED_AREA)]
set area [string trim [read $file]]
close $file
drt::check_drc -box $area -output_file $::env(DRC_REPORT)
set count 0
foreach category [[ord::get_db_block] getMarkerCategories] {
    incr count [$category getMarkerCount]
}
puts "check drc: [file tail $::env(CHECK_DEF)]: $count violations in $area"

# ANTENNAS OF THE CHANGED NETS
if {[info exists ::env(CHANGED_NETS)]} {
    set block [ord::get_db_block]
    set file [open $::env(CHANGED_NETS)]
    set antennas 0
    set checked 0
    while {[gets $file name] >= 0} {
        if {[$block findNet $name] ne "NULL"} {
            incr antennas [check_antennas -net $name]
            incr checked
        }
    }
    close $file
    puts "check drc: [file tail $::env(CHECK_DEF)]: $antennas antenna violations on $checked changed nets"
}
