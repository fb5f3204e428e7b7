set flow_dir [file dirname [info script]]
source $flow_dir/tie_cells.tcl

# FENCES DROPPED
# Repair and clock tree buffers join no group, so the fences would push the
# state update's own buffers out of the channel. The placed cells stay.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    puts "fence [$region getName] dropped after global placement"
    odb::dbRegion_destroy $region
}

source $flow_dir/port_registers.tcl
source $flow_dir/spare_cells.tcl
