set flow_dir [file dirname [info script]]
source $flow_dir/tie_cells.tcl

# FENCE DROPPED
# Repair and clock tree buffers join no group, so the fence would push the
# state update's own buffers out of the channel. The placed cells stay.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    if {[$region getName] eq "sort_channel"} {
        foreach group [$region getGroups] {
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
        puts "sort channel: fence dropped after global placement"
    }
}
