read_db $::env(ODB_FILE)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)

# The writer also blocks TopMetal1 over the whole die, which would cover
# the supply straps that the chip must reach from TopMetal2. The block has
# nothing else on TopMetal1, so that layer is taken out of the obstructions.
set file [open $::env(LEF_FILE)]
set text [read $file]
close $file
set start [string first "\n  OBS\n" $text]
set obstructions [string range $text $start end]
regsub -all {\n *LAYER TopMetal1 ;(\n *RECT [^;\n]*;)+} $obstructions "" obstructions
set text [string range $text 0 [expr {$start - 1}]]$obstructions

# PIN ANTENNA DATA
# The writer leaves out the antenna data of a pin whose net reaches no
# cell, such as smp_data[27:26] of the base revision, which no logic reads.
# Such a pin gets the area of its own shapes and a gate area of 0 on its
# layer, because the chip checks the nets into the block from this view.
proc largest_area {pairs} {
    set area 0.0
    foreach pair $pairs {
        set area [expr {max($area, [lindex $pair 0])}]
    }
    return $area
}

foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set direction [$bterm getIoType]
    set gate 0.0
    set diffusion 0.0
    foreach iterm [[$bterm getNet] getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm hasDefaultAntennaModel]} {
            set gate [expr {$gate + [largest_area [[$mterm getDefaultAntennaModel] getGateArea]]}]
        }
        set diffusion [expr {$diffusion + [largest_area [$mterm getDiffArea]]}]
    }

    set pin_start [string first "\n  PIN $name\n" $text]
    set pin_end [string first "\n  END $name\n" $text $pin_start]
    if {$pin_start < 0 || $pin_end < 0} {
        error "abstract has no pin $name"
    }
    set body [string range $text $pin_start $pin_end]
    if {![regexp {\n +LAYER (\S+) ;\n +RECT} $body -> layer]} {
        error "abstract pin $name has no port shape"
    }

    set pin_lines {}
    set model_lines {}
    if {![string match "*ANTENNAPARTIALMETALAREA*" $body]} {
        set metal 0.0
        set port [string range $body [string first "\n    PORT" $body] end]
        foreach {line x0 y0 x1 y1} [regexp -all -inline {RECT +(\S+) (\S+) (\S+) (\S+) ;} $port] {
            set metal [expr {$metal + abs(($x1 - $x0) * ($y1 - $y0))}]
        }
        lappend pin_lines [format "ANTENNAPARTIALMETALAREA %.6f LAYER %s ;" $metal $layer]
    }
    if {($direction eq "OUTPUT" || $diffusion > 0) && ![string match "*ANTENNADIFFAREA*" $body]} {
        lappend pin_lines [format "ANTENNADIFFAREA %.6f LAYER %s ;" $diffusion $layer]
    }
    if {($direction eq "INPUT" || $gate > 0) && ![string match "*ANTENNAGATEAREA*" $body]} {
        lappend model_lines "ANTENNAMODEL OXIDE1 ;" [format "ANTENNAGATEAREA %.6f LAYER %s ;" $gate $layer]
    }
    if {![llength $pin_lines] && ![llength $model_lines]} {
        continue
    }

    set model_at [string first "\n    ANTENNAMODEL" $body]
    set port_at [string first "\n    PORT" $body]
    set pin_at [expr {$model_at >= 0 ? $model_at : $port_at}]
    set body [string range $body 0 $pin_at][join [lmap line $pin_lines {format "    %s\n" $line}] ""][string range $body $pin_at+1 end]
    set port_at [string first "\n    PORT" $body]
    set body [string range $body 0 $port_at][join [lmap line $model_lines {format "    %s\n" $line}] ""][string range $body $port_at+1 end]
    set text [string range $text 0 $pin_start-1]$body[string range $text $pin_end+1 end]
    puts "antenna: $name had no [join [lmap line [concat $pin_lines $model_lines] {lindex $line 0}] {, }], added on $layer"
}

set file [open $::env(LEF_FILE) w]
puts -nonewline $file $text
close $file

# NETLISTS
write_verilog $::env(VERILOG_FILE)
write_verilog -include_pwr_gnd $::env(POWER_VERILOG_FILE)
