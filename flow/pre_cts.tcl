set flow_dir [file dirname [info script]]
source $flow_dir/../tools/pre_cts.tcl
source $flow_dir/clock_channel.tcl
source $flow_dir/clock_association.tcl
