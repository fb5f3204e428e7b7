# RC CORNERS
# Sign-off extracts with the kit's nominal rules and scales capacitance by
# 1.12 at the slow corner (max RC) and 0.88 at the fast one (min RC). The
# flow does the same with a scaled copy of the rules for each corner, so
# that coupling and ground capacitance scale alike and resistance stays.
# The router's extraction reads 2.56% more capacitance than sign-off's from
# the same rules (628.3 against 612.6 pF on the release 1.1 layout, 1.026
# on release 1.0's), so each scale is divided by 1.0256 (run 10).
set ::rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set ::rc_tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set ::rc_scale {max 1.092 nom 0.975 min 0.858}
# Sign-off's own factors, for an extraction by sign-off's extractor
# (flow/extract_spef.tcl)
set ::rc_scale_signoff {max 1.12 nom 1.0 min 0.88}

# rc_of CORNER: max, nom or min, by the corner's name
proc rc_of {corner} {
    switch -glob -- $corner {
        slow* { return max }
        typ* { return nom }
        fast* { return min }
        max - nom - min { return $corner }
    }
    error "corner parasitics: no RC corner for $corner"
}

# CUT RESISTANCE
# The platform's setRC.tcl leaves the vias at a tenth of the technology
# LEF's resistance in the database, and extraction takes via resistance
# from there. The LEF's values are put back before each extraction.
proc set_cut_resistance {} {
    set tech [ord::get_db_tech]
    set file [open $::rc_tech_lef]
    set layer ""
    set count 0
    while {[gets $file line] >= 0} {
        if {[regexp {^LAYER (\S+)\s*$} $line -> name]} {
            set layer [$tech findLayer $name]
        } elseif {[regexp {^END } $line]} {
            set layer ""
        } elseif {$layer ne "" && $layer ne "NULL" && [$layer getType] eq "CUT"
                  && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            $layer setResistance $ohms
            incr count
        }
    }
    close $file
    if {!$count} {
        error "corner parasitics: no cut resistance in $::rc_tech_lef"
    }
}

# SCALED RULES
# Every capacitance table of the rules is scaled (coupling and fringe, the
# second and third column of a distance row). The resistance tables stay.
proc corner_rules {rc folder} {
    set scale [dict get $::rc_scale $rc]
    file mkdir $folder
    set path [file join $folder rcx_patterns_$rc.rules]
    set source [open $::rc_rules]
    set lines {}
    set resistance 0
    set scaled 0
    while {[gets $source line] >= 0} {
        if {[regexp {^Metal \d+ (\S+)} $line -> kind]} {
            set resistance [string equal $kind RESOVER]
        } elseif {!$resistance && [regexp {^([0-9.eE+-]+) ([0-9.eE+-]+) ([0-9.eE+-]+) ([0-9.eE+-]+)$} $line \
                -> distance coupling fringe ohms]} {
            set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $ohms]
            incr scaled
        }
        lappend lines $line
    }
    close $source
    if {!$scaled} {
        error "corner parasitics: no capacitance table in $::rc_rules"
    }
    set file [open $path.new w]
    puts $file [join $lines \n]
    close $file
    file rename -force $path.new $path
    return $path
}

# EXTRACTION
# extract_corner CORNER SPEF ?FOLDER?: the corner's parasitics of the
# loaded layout, written to SPEF. The scaled rules go to FOLDER, by default
# beside the SPEF.
proc extract_corner {corner spef {folder ""}} {
    if {$folder eq ""} {
        set folder [file dirname $spef]
    }
    set_cut_resistance
    extract_parasitics -ext_model_file [corner_rules [rc_of $corner] $folder]
    write_spef $spef
    return $spef
}

# extract_corners {CORNER SPEF ...}: each corner's SPEF, read for its
# own corner of a session that defines several
proc extract_corners {spefs} {
    dict for {corner spef} $spefs {
        extract_corner $corner $spef
    }
    dict for {corner spef} $spefs {
        read_spef -corner $corner $spef
    }
}
