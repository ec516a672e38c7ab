# Cells over the partitions
# Repair and the clock tree put buffers on the straight line between their
# pins, which often crosses a partition. Each such cell moves to the nearest
# place just outside the partition and its 2 um halo without rows, so that
# legalization has only a short move left.
proc ::node_off_partitions {} {
  set block [ord::get_db_block]
  set margin [expr {[$block getDbUnitsPerMicron] * 21 / 10}]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "steq_part"} {
      lappend partitions [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set box [$inst getBBox]
    foreach part $partitions {
      if {[$box xMax] <= [$part xMin] || [$box xMin] >= [$part xMax] ||
          [$box yMax] <= [$part yMin] || [$box yMin] >= [$part yMax]} continue
      set moves [list \
        [list [expr {[$part xMin] - [$box xMax] - $margin}] 0] \
        [list [expr {[$part xMax] - [$box xMin] + $margin}] 0] \
        [list 0 [expr {[$part yMin] - [$box yMax] - $margin}]] \
        [list 0 [expr {[$part yMax] - [$box yMin] + $margin}]]]
      set best [lindex [lsort -integer -index 0 [lmap move $moves {
        list [expr {abs([lindex $move 0]) + abs([lindex $move 1])}] {*}$move
      }]] 0]
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + [lindex $best 1]}] [expr {$y + [lindex $best 2]}]
      incr moved
      break
    }
  }
  utl::info FLW 985 "$moved cells moved off the partitions"
  return $moved
}
