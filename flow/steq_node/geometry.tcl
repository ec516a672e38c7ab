# Node geometry shared by the floorplan hooks: partition size, the ring and
# channel widths, and the partition places

set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

set partition [$db findMaster steq_part]
set part_width [expr {double([$partition getWidth]) / $dbu}]
set part_height [expr {double([$partition getHeight]) / $dbu}]

set site [[$db findMaster TAPCELL_ASAP7_75t_L] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
# Ring and channels of 9.72 um, 180 sites and 36 rows. place_macro moves a
# partition onto the routing tracks by up to 40 nm, and at 9.99 um that
# made the west ring 10.03 um, over the 10 um of the specification.
set gap_target 9.75
set gap_x [expr {floor($gap_target / $site_width) * $site_width}]
set gap_y [expr {floor($gap_target / $row_height) * $row_height}]

# Lower left corners: south-west, south-east, north-west, north-east
set east_x [expr {2 * $gap_x + $part_width}]
set north_y [expr {2 * $gap_y + $part_height}]
set part_places [list \
  [list $gap_x $gap_y R0] \
  [list $east_x $gap_y MY] \
  [list $gap_x $north_y R0] \
  [list $east_x $north_y MY]]
set strip_bottom [expr {$north_y + $part_height}]
