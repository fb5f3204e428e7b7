set design $::env(DESIGN)
set views $::env(VIEWS_DIR)
set corners $::env(CORNERS)
set failures 0
puts "revision $::env(REVISION), final DEF $::env(DEF_FILE)"

proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}

# VIEWS PRESENT
foreach name $::env(VIEW_NAMES) {
    set path $views/$name
    if {![file exists $path] || [file size $path] == 0} {
        fail "$name is missing or empty"
    } else {
        puts [format "%-36s %10.1f kB" $name [expr {[file size $path] / 1024.0}]]
    }
}
if {$failures} {
    exit 1
}

# PORTS OF THE BLOCK
# Taken from the final netlist, one entry for each bit.
set file [open $views/$design.v]
set netlist [read $file]
close $file
set header [string range $netlist 0 [string first "\n wire " $netlist]]
set declarations [regexp -all -inline -line {^ *(input|output|inout) +(?:\[(\d+):(\d+)\] +)?(\S+);} $header]
set ports {}
foreach {line direction msb lsb name} $declarations {
    if {$msb eq ""} {
        dict set ports $name $direction
    } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            dict set ports "$name\[$bit\]" $direction
        }
    }
}
puts "netlist: [dict size $ports] port bits"
if {![dict size $ports]} {
    fail "no ports found in $design.v"
    exit 1
}

# LIBERTY VIEWS
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $views/${design}_$corner.lib
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {![llength $cell]} {
        fail "${design}_$corner.lib has no cell $design"
        continue
    }
    set pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
        dict set pins [get_property $pin name] [get_property $pin direction]
    }
    set missing 0
    dict for {port direction} $ports {
        if {![dict exists $pins $port]} {
            fail "${design}_$corner.lib lacks port $port"
            incr missing
        } elseif {[dict get $pins $port] ne $direction} {
            fail "${design}_$corner.lib has $port as [dict get $pins $port], the netlist as $direction"
        }
    }
    puts "${design}_$corner.lib: [expr {[dict size $ports] - $missing}] of [dict size $ports] port bits"
}

# CLOCK TO OUTPUT
# The block stands alone in a wrapper with every port brought out. The
# clocks must be propagated, or the timer takes the model's clock tree
# delay off every arc. The period has no bearing on the arrivals.
set names [lsort -unique [lmap {line direction msb lsb name} $declarations {set name}]]
set wrapper "module ${design}_check ([join $names {, }]);\n"
foreach {line direction msb lsb name} $declarations {
    append wrapper "$line\n"
}
append wrapper " $design block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);\nendmodule\n"
set file [open $::env(WORK_DIR)/${design}_check.v w]
puts $file $wrapper
close $file
read_verilog $::env(WORK_DIR)/${design}_check.v
link_design ${design}_check

foreach clock {core_clk link_clk} {
    create_clock -name $clock -period 10.0 [get_ports $clock]
    set_output_delay 0.0 -clock $clock -add_delay [all_outputs]
}
set_propagated_clock [all_clocks]
set_load 0.020 [all_outputs]

# worst_arrival CORNER max|min: latest or earliest output arrival
proc worst_arrival {corner side} {
    set report $::env(WORK_DIR)/outputs_${corner}_$side.txt
    report_checks -scene $corner -path_delay $side -to [all_outputs] -format end \
        -group_path_count 1000 -endpoint_path_count 1 > $report
    set file [open $report]
    set text [read $file]
    close $file
    set arrivals [lmap {line actual} [regexp -all -inline -line {^\S+ \(output\)\s+[-0-9.]+\s+([-0-9.]+)} $text] {
        set actual
    }]
    if {![llength $arrivals]} {
        return ""
    }
    tcl::mathfunc::$side {*}$arrivals
}

foreach corner $corners {
    set late($corner) [worst_arrival $corner max]
    set early($corner) [worst_arrival $corner min]
    if {$late($corner) eq "" || $early($corner) eq ""} {
        fail "${design}_$corner.lib gives no clock-to-output arc"
        exit 1
    }
    puts [format "%-16s clock to output %.3f ns latest, %.3f ns earliest" $corner $late($corner) $early($corner)]
}
set slow [lsearch -inline -glob $corners slow*]
set fast [lsearch -inline -glob $corners fast*]
if {$late($fast) >= $late($slow) || $early($fast) >= $early($slow)} {
    fail "the fast view's clock to output is not below the slow view's"
}

# LEF ABSTRACT
set file [open $views/$design.lef]
set lef [read $file]
close $file
set file [open $::env(DEF_FILE)]
while {[gets $file line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        break
    }
}
close $file
set die_width [expr {($x1 - $x0) / double($units)}]
set die_height [expr {($y1 - $y0) / double($units)}]
if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef -> width height]} {
    fail "$design.lef has no SIZE"
} elseif {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    fail "$design.lef is $width by $height um, the die $die_width by $die_height um"
} else {
    puts "$design.lef: $width by $height um, as the die"
}

set pins [lmap {line name} [regexp -all -inline -line {^  PIN (\S+)$} $lef] {set name}]
set missing 0
foreach port [dict keys $ports] {
    if {$port ni $pins} {
        fail "$design.lef lacks pin $port"
        incr missing
    }
}
puts "$design.lef: [expr {[dict size $ports] - $missing}] of [dict size $ports] port bits"

foreach {supply use} {VDD POWER VSS GROUND} {
    if {![regexp "\n  PIN $supply\n(.*?)\n  END $supply\n" $lef -> body]} {
        fail "$design.lef lacks supply pin $supply"
    } elseif {![string match "*USE $use ;*" $body] || ![string match "*LAYER TopMetal1 ;*" $body]} {
        fail "$design.lef has $supply without USE $use or without TopMetal1 shapes"
    } else {
        puts "$design.lef: $supply on TopMetal1"
    }
}

set start [string first "\n  OBS\n" $lef]
if {$start < 0} {
    fail "$design.lef has no obstructions"
}
set obstructions [expr {$start < 0 ? "" : [string range $lef $start end]}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {![string match "*LAYER $layer ;*" $obstructions]} {
        fail "$design.lef has no obstruction on $layer"
    }
}
if {[string match "*LAYER TopMetal1 ;*" $obstructions]} {
    fail "$design.lef blocks TopMetal1 over its supply pins"
}

# TIMING REPORTS
# Each report must name its own mode, corner and check, and hold a path.
foreach name $::env(VIEW_NAMES) {
    if {![regexp {^timing/([a-z]+)_(.+)_(setup|hold)\.rpt$} $name -> mode corner check]} {
        continue
    }
    set file [open $views/$name]
    set report [read $file]
    close $file
    foreach {key value} [list mode $mode corner $corner check $check] {
        if {![regexp -line "^$key $value\$" $report]} {
            fail "$name does not name $key $value"
        }
    }
    set slacks [lmap {line slack} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $report] {
        set slack
    }]
    if {![llength $slacks]} {
        fail "$name has no path"
        continue
    }
    set worst [tcl::mathfunc::min {*}$slacks]
    puts [format "%-40s worst slack %7.3f ns%s" $name $worst [expr {$worst < 0 ? " (violated)" : ""}]]
}

# RESULT
if {$failures} {
    puts "$failures checks failed"
    exit 1
}
puts "every view present and consistent"
