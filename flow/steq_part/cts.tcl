# After the clock tree

# SRAM clocks on the register tree
# Each SRAM gets a leaf buffer of its own, of the leaf buffers' type, driven
# by the input net of the leaf buffer that stands nearest to its clock pin,
# so that it sits at the leaves' depth, and placed at the clock pin, so that
# the long wire is the buffer's input and not its output. Hung directly on
# that leaf net (the earlier way), two SRAMs shared one leaf, one of them
# 42.8 um away, and three of the leaf's register clock pins reached 70.2 ps
# of slew at TT against sign-off's 60 ps (run part_keep). A buffer beside
# the leaf buffer left 82.9 ps at that SRAM's clock pin on global-route
# estimates (run part_sram_leaf).
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
set index 0
foreach pin $::part_sram_clocks {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq {} || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set input_net [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 931 "[[$pin getInst] getName] clocked by [$buffer getName] at its pin, from the input of\
    [$nearest getName], [format %.1f [expr {double($nearest_distance) / [$block getDbUnitsPerMicron]}]] um away"
  incr index
}
global_connect

# Constraints against the built tree
set ::clock_tree_built 1
source $::env(PART_SDC)

# Timing repair
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Slack at each corner
foreach corner $::env(CORNERS) {
  puts "Corner $corner"
  report_checks -path_delay max -corner $corner -format end
  report_checks -path_delay min -corner $corner -format end
}
report_tns -digits 1
