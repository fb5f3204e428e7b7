set flow_dir [file dirname [info script]]
source $flow_dir/scan_swap.tcl

# The scan flops are new instances, and constraints on the pins of the old
# ones (the state write data margin) went with them, so read them again.
read_sdc $::env(LAYOUT_SDC)
source $flow_dir/check_constraints.tcl
