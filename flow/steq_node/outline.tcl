# Node outline from the partition's abstract
#
# Four partitions in a 2 x 2 array with channels between them, a ring along
# the west, south and east edges, and the always-on strip along the north
# edge. The strip takes what a square die leaves, about 50 um. The core keeps
# four rows and twenty sites from the die's edge, so that the outer rails get
# their vias, and the ring and the channels have rows.

source [file join [file dirname [info script]] geometry.tcl]

set die_width [expr {2 * $part_width + 3 * $gap_x}]
set strip_rows [expr {int(round(($die_width - $strip_bottom) / $row_height))}]
set die_height [expr {$strip_bottom + $strip_rows * $row_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
utl::info FLW 950 [format "partition %.2f x %.2f um, ring and channels %.2f and %.2f um, strip %.2f um" \
  $part_width $part_height $gap_x $gap_y [expr {$die_height - $strip_bottom}]]
utl::info FLW 951 "die $::env(DIE_AREA), core $::env(CORE_AREA)"
