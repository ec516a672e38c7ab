# Node power grid
#
# The top's cells sit on VDD and VSS with rails on M1 and M2 and straps on M5
# and M6, as in the partition. M8 (east to west) and M9 (north to south) carry
# the top's grid from the bumps. Over each partition a grid of its own carries
# VDD_SW and VSS on M7, M8 and M9, and its M7 straps land on the partition's
# M6 straps. Its M8 and M9 also carry VDD across the partition, which reaches
# no partition pin. The top's M8 and M9 straps stop at every partition edge,
# so the channels and the ring carry only always-on straps. VSS and VDD are
# joined across each edge afterwards.

add_global_connection -net VDD -inst_pattern {^(?!u_part[0-3]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SW -inst_pattern {^u_part[0-3]$} -pin_pattern {^VDD$} -power
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# Top grid
# The M8 pitch is a fifteenth of the distance between the partition rows and
# the M9 pitch an eighteenth of that between the columns, which keeps both on
# the manufacturing grid (the partition is drawn in rows and sites). Both
# grids put VDD or VDD_SW 2 um past every pitch from the die's origin, so a
# strap of one grid lies on a track of the other, VSS can be joined across
# each partition edge, and the supplies split cleanly. Both snap to the
# routing tracks, because the partitions' grid snaps anyway and was 12 to
# 18 nm off the top's without it.
source [file join [file dirname [info script]] geometry.tcl]
set core [[ord::get_db_block] getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set m8_pitch [format %.3f [expr {($part_height + $gap_y) / 15}]]
set m9_pitch [format %.3f [expr {($part_width + $gap_x) / 18}]]
proc grid_offset {origin pitch} {
  set offset [expr {fmod(2.0 - $origin, $pitch)}]
  format %.3f [expr {$offset < 0 ? $offset + $pitch : $offset}]
}

# M8 and M9 straps of one grid
# Each M9 pitch holds three tracks of 2 um straps, the layer's widest, a
# third of a pitch apart: the grid's own supply, VSS, and VDD. Over the
# partitions the third track is left to supplies_join.tcl, since pdngen puts
# no net on a block's grid that the block has no pin of. It carries VDD over
# the partitions from the strip down to the ring there, because the 10 um
# channels hold only one always-on strap each and the cells at their south
# ends dropped 6.4% through them (run node_signoff_freeze).
proc top_straps {grid origin_x origin_y nets m8_pitch m9_pitch {m9_offset ""}} {
  # Two pairs of M8 straps a pitch, since M8 carries no signals. With one
  # pair of 1.6 um, M8 and M9 between the bumps and the partitions took 11.5
  # of the 17.9 mV of VDD_SW drop at u_part0 and 11.6 of the 22.1 mV of VSS
  # at u_part1 (run node_grid). pdngen keeps one stripe set a layer in a
  # grid, so the pitch is halved. Wider straps make pdngen widen that pitch
  # once snapped, and the two grids then drift apart.
  set m8_half [format %.3f [expr {$m8_pitch / 2}]]
  add_pdn_stripe -grid $grid -layer M8 -width 1.36 -spacing 1.12 -pitch $m8_half \
    -offset [grid_offset $origin_y $m8_half] -nets [lrange $nets 0 1] -snap_to_grid
  # The spacing is rounded down to the M9 track pitch, since pdngen snaps it
  # to the tracks and widens the pitch of three straps if it was rounded up.
  set spacing [format %.3f [expr {floor(($m9_pitch / 3 - 2.0) / 0.08) * 0.08}]]
  if {$m9_offset eq ""} {
    set m9_offset [grid_offset $origin_x $m9_pitch]
  }
  add_pdn_stripe -grid $grid -layer M9 -width 2.0 -spacing $spacing \
    -pitch $m9_pitch -offset $m9_offset -nets $nets -snap_to_grid
}

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.456 -pitch 20.0 -offset 2.0 -nets {VDD VSS}
top_straps top $core_x $core_y {VDD VSS VDD} $m8_pitch $m9_pitch
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions
# A pair of M7 straps every 10 um, about 13% of the M7 tracks, with the
# first VDD_SW strap 2 um from the partition's west edge. pdngen counts
# offsets from an instance's lower left corner whatever its orientation, so
# the MY copies get a grid of their own whose straps land on the same points
# of the partition's M6 as in the R0 copies. The partition's own drop
# analysis takes those points as its sources, so it holds for every copy.
# With one grid the MY copies landed 2.4 um away from them.
set corner [[[ord::get_db_block] findInst u_part0] getBBox]
set part_x [expr {double([$corner xMin]) / $dbu}]
set part_y [expr {double([$corner yMin]) / $dbu}]
set mirrored_offset [format %.3f [expr {fmod($part_width - 2.0 - 5.0, 10.0)}]]
# The M9 offset of each grid is counted from the grid's own corner, since
# pdngen keeps the 9.526 um pitch as given and snaps each strap to a track on
# its own. Counted from the R0 corner, the MY copies' M9 straps stood 0.006 um
# short of the top grid's, and 6 of 68 of them snapped one track (0.08 um)
# east of the top's. Where a VSS strap of each met in the east-west channel
# the two merged into 2.08 um of M9 over 7.7 um (design review G9), over the
# kit's 2 um. supplies_join.tcl stops the build if two straps of one net on
# M8 or M9 still merge wider than 2 um.
set r0_m9_offset [grid_offset $part_x $m9_pitch]
set mirror_x [expr {double([[[[ord::get_db_block] findInst u_part1] getBBox] xMin]) / $dbu}]
set mirrored_m9_offset [grid_offset $mirror_x $m9_pitch]
foreach {grid orientation offset nets m9_offset} [list \
    partitions R0 2.0 {VDD_SW VSS} $r0_m9_offset \
    partitions_mirrored MY $mirrored_offset {VSS VDD_SW} $mirrored_m9_offset] {
  define_pdn_grid -name $grid -macro -cells steq_part -voltage_domains CORE \
    -orient $orientation -grid_over_boundary
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 4.456 -pitch 10.0 -offset $offset -nets $nets
  top_straps $grid $part_x $part_y {VDD_SW VSS} $m8_pitch $m9_pitch $m9_offset
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch {0.114 0.114}
}

# Error-store SRAMs: their M4 rails join the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
