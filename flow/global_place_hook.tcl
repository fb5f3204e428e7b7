set flow_dir [file dirname [info script]]
source $flow_dir/scan_chains.tcl
source $flow_dir/tie_cells.tcl
