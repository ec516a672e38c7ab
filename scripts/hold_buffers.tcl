# Hold buffers of a routed database: count and cell area
# Usage: HOLD_ODB=db.odb openroad -no_init -exit scripts/hold_buffers.tcl
# Counts the cells that OpenROAD's hold repair names hold<N>, by master,
# against all standard cells (fill, decap and taps left out). Fails when the
# database holds no standard cell, so that a wrong path reads as an error.
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set holds 0
set hold_area 0.0
array set by_master {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr holds
    set hold_area [expr {$hold_area + $area}]
    if {[info exists by_master($name)]} { incr by_master($name) } else { set by_master($name) 1 }
  }
}
if {$cells == 0} {
  error "no standard cells in $::env(HOLD_ODB)"
}
puts [format "hold buffers: %d of %d cells, %.1f of %.1f um2 (%.2f%%)" $holds $cells $hold_area $cell_area \
  [expr {100.0 * $hold_area / $cell_area}]]
foreach name [lsort [array names by_master]] {
  puts [format "  %-28s %6d" $name $by_master($name)]
}
