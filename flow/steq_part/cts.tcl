# After the clock tree

# SRAM clocks on the register tree
# Each SRAM takes the leaf net of the register tree whose buffer stands
# nearest to its clock pin.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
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
  set leaf_net [[$nearest getFirstOutput] getNet]
  $pin connect $leaf_net
  utl::info FLW 931 "[[$pin getInst] getName] clocked from [$nearest getName],\
    [format %.1f [expr {double($nearest_distance) / [$block getDbUnitsPerMicron]}]] um away"
}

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
