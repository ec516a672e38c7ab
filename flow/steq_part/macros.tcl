# SRAM columns along the outer (west) edge
#
# Every SRAM has its pins on M4 along its west edge, so each is mirrored (MY)
# to face the logic to the east. The tap memories feed the MAC lanes on every
# cycle and stand nearest the logic; the spectrum ring comes next, and the
# sample buffer and the power estimates, which see one access in several
# cycles, stand at the edge. Each column that another column covers has a pin
# channel in front of it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Columns from the edge inwards, each from south to north: sample buffer and
# power estimates, the two spectrum rings, and the two tap memories
set columns {
  {*u_samples.* *u_power.*}
  {*g_ring?0?.* *g_ring?1?.*}
  {*g_memory?0?.*}
  {*g_memory?1?.*}
}
set pin_channel 8.0

# A row between two SRAMs of a column. The lowest pin of the upper SRAM is
# 48 nm above its edge, and with the two abutted a wire onto it breaks the M4
# spacing to the lower SRAM's obstruction (run part_route).
set stack_gap 0.27

# The database escapes the brackets of generated names, which the patterns
# leave out.
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [string match $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 920 "$pattern names [llength $found] SRAMs, and one is needed"
  }
  return [lindex $found 0]
}

set x [expr {double([$core xMin]) / $dbu}]
set placed 0
foreach column $columns {
  set y [expr {double([$core yMin]) / $dbu}]
  set width 0.0
  foreach pattern $column {
    set inst [find_macro $pattern]
    set master [$inst getMaster]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
    $inst setPlacementStatus FIRM
    set y [expr {$y + double([$master getHeight]) / $dbu + $stack_gap}]
    set width [expr {max($width, double([$master getWidth]) / $dbu)}]
    incr placed
  }
  set x [expr {$x + $width + $pin_channel}]
}

set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macros }
}
if {$placed != $macros} {
  utl::error FLW 921 "$placed of $macros SRAMs are in the columns"
}

# Pin channels
# The channels are kept free of logic during global placement, so that the
# SRAM pins stay reachable; buffers for hold and drive may still go there.
set x [expr {double([$core xMin]) / $dbu}]
foreach column [lrange $columns 0 end-1] {
  set inst [find_macro [lindex $column 0]]
  set box [$inst getBBox]
  set top 0
  foreach pattern $column {
    set top [expr {max($top, [[[find_macro $pattern] getBBox] yMax])}]
  }
  set blockage [odb::dbBlockage_create $block [$box xMax] [$core yMin] \
    [expr {[$box xMax] + int($pin_channel * $dbu)}] $top]
  $blockage setSoft
}
