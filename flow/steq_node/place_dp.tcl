# Before detailed placement

# Channel region
# The exclusive region has kept all but the clamps and boundary registers out
# of the channels in global placement. Repair buffers join no group, and the
# region would bar them from the channels and the ring, so it goes here.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] legalize.tcl]
node_off_partitions
