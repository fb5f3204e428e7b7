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
set file [open $::env(LEF_FILE) w]
puts -nonewline $file [string range $text 0 [expr {$start - 1}]]$obstructions
close $file

# NETLISTS
write_verilog $::env(VERILOG_FILE)
write_verilog -include_pwr_gnd $::env(POWER_VERILOG_FILE)
