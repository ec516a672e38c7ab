# Floorplan targets of the placed node, sourced by check_floorplan.tcl

# Partitions: places, orientations and gaps
set partitions {}
set memories {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "steq_part"} {
    dict set partitions [$inst getName] $inst
  } elseif {[$master isBlock]} {
    lappend memories $inst
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {[lsort [dict keys $partitions]] ne {u_part0 u_part1 u_part2 u_part3}} {
  fail "partitions found: [dict keys $partitions]"
  puts "FLOORPLAN CHECK FAILED: no partition array in $design"
  exit 1
}
set places {u_part0 {west south R0} u_part1 {east south MY} u_part2 {west north R0} u_part3 {east north MY}}
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set boxes {}
dict for {name place} $places {
  lassign $place side row orientation
  set inst [dict get $partitions $name]
  set box [$inst getBBox]
  dict set boxes $name $box
  set west [expr {[$box xMax] <= $centre_x}]
  if {[$inst getOrient] ne $orientation || $west != ($side eq "west")} {
    fail "$name is [$inst getOrient] on the [expr {$west ? "west" : "east"}], not $orientation on the $side"
  }
}
foreach {name row} {u_part0 south u_part2 north} {
  if {[[dict get $boxes $name] yMin] >= [[dict get $boxes u_part2] yMin] != ($row eq "north")} {
    fail "$name is not in the $row row"
  }
}

# Ring and channels, at most 10 um
set sw [dict get $boxes u_part0]
set se [dict get $boxes u_part1]
set nw [dict get $boxes u_part2]
set ne [dict get $boxes u_part3]
set gaps [list \
  "west ring" [expr {[$sw xMin] - [$die xMin]}] \
  "south ring" [expr {[$sw yMin] - [$die yMin]}] \
  "east ring" [expr {[$die xMax] - [$se xMax]}] \
  "centre channel" [expr {[$se xMin] - [$sw xMax]}] \
  "north centre channel" [expr {[$ne xMin] - [$nw xMax]}] \
  "middle channel" [expr {[$nw yMin] - [$sw yMax]}] \
  "middle channel, east" [expr {[$ne yMin] - [$se yMax]}]]
foreach {gap width} $gaps {
  if {[um $width] > 10.0 || [um $width] <= 0} {
    fail [format "%s is %.2f um wide, not up to 10 um" $gap [um $width]]
  } else {
    pass [format "%s %.2f um" $gap [um $width]]
  }
}
set strip_bottom [expr {max([$nw yMax], [$ne yMax])}]
set strip [um [expr {[$die yMax] - $strip_bottom}]]
if {$strip < 45.0 || $strip > 55.0} {
  fail [format "the strip is %.2f um high, not about 50" $strip]
} else {
  pass [format "strip %.2f um, die %.2f x %.2f um" $strip [um [$die dx]] [um [$die dy]]]
}

# Error-store SRAMs upright in the strip, pins to the centre
# The LEF has the pins on the west edge, so the west SRAM is MY and the east one R0.
if {[llength $memories] != 2} {
  fail "[llength $memories] SRAMs in the top, not two"
}
foreach inst $memories {
  set box [$inst getBBox]
  set west [expr {[$box xMax] <= $centre_x}]
  set wanted [expr {$west ? "MY" : "R0"}]
  if {[$box yMin] < $strip_bottom} {
    fail "SRAM [$inst getName] reaches below the strip"
  }
  if {[$inst getOrient] ne $wanted} {
    fail "SRAM [$inst getName] is [$inst getOrient], and its pins face away from the centre"
  }
}
pass "partitions, orientations and SRAMs"

# Utilization of the top's area (strip, ring and channels)
# Filler and decap cells are left out, as in the partition's check, so that
# a routed database reads as its placement did.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set free_area [expr {double([$core dx]) * [$core dy] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set density [expr {100.0 * [dict get $settings PLACE_DENSITY]}]
if {$utilization > $density} {
  fail [format "the top's cells take %.1f%% of its area, over the placement density of %.0f%%" $utilization $density]
} else {
  pass [format "top utilization %.1f%% (density %.0f%%)" $utilization $density]
}

# Channels hold only the region's cells and repeaters (buffers and inverters)
# The region serves global placement, and the flow removes it before
# legalization, so a legalized database (CHECK_LEGALIZED=1) has none.
set region [$block findRegion channels]
if {$region eq "NULL" && [info exists ::env(CHECK_LEGALIZED)] && [dict exists $settings PRE_DETAIL_PLACE_TCL]} {
  pass "channel region removed for legalization, as the flow's settings say"
} elseif {$region eq "NULL" || [$region getRegionType] ne "EXCLUSIVE"} {
  fail "no exclusive region keeps the channels"
} else {
  set members {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      dict set members $inst 1
    }
  }
  set strays 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $members $inst] || [$master getType] ne "CORE"} continue
    if {![$inst isPlaced] || [regexp {^(BUF|INV)} [$master getName]]} continue
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    foreach box [$region getBoundaries] {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        incr strays
        fail "cell [$inst getName] stands in a channel" strays
        break
      }
    }
  }
  if {!$strays} {
    pass "[dict size $members] clamps and boundary registers, with repeaters, alone in the channels"
  }
}

# Pin edges
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[string match psum_in* $name] || [string match err_out* $name]} {
    set edge [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $strip_bottom}]
  } elseif {[string match psum_out* $name] || [string match err_in* $name]} {
    set edge [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $strip_bottom}]
  } elseif {[string match sample_* $name]} {
    set mouth [expr {([$sw xMax] + [$se xMin]) / 2}]
    set edge [expr {[$box yMin] == [$die yMin] && abs([$box xMin] - $mouth) <= 20.0 * $dbu}]
  } else {
    set edge [expr {[$box yMax] == [$die yMax]}]
  }
  if {!$edge} {
    incr misplaced
    fail "pin $name at ([format %.2f [um [$box xMin]]], [format %.2f [um [$box yMin]]]) is off its edge" pins
  }
}
if {!$misplaced} {
  pass "signal pins on their edges"
}

# Routing layers: signals up to M7, supplies on M8 and M9 too
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not M7"
}
set tech [ord::get_db_tech]
set signal_top [[$tech findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $signal_top} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName]" layers
      }
    }
  }
}

# Supplies split at the partition edges
# No VDD strap on M7 or M8 crosses a partition. VDD straps on M9 may cross
# one, but no VDD via stands over a partition, so that VDD reaches no
# partition pin. VDD_SW stays within the partitions and the channels between
# them, which its bridges cross.
set inner_x0 [$die xMax]
set inner_y0 [$die yMax]
set inner_x1 [$die xMin]
set inner_y1 [$die yMin]
dict for {name part} $boxes {
  set inner_x0 [expr {min($inner_x0, [$part xMin])}]
  set inner_y0 [expr {min($inner_y0, [$part yMin])}]
  set inner_x1 [expr {max($inner_x1, [$part xMax])}]
  set inner_y1 [expr {max($inner_y1, [$part yMax])}]
}
set split 1
set across 0
foreach net_name {VDD VDD_SW} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {$net_name eq "VDD" && [$box isVia]} {
        dict for {name part} $boxes {
          if {[$box xMin] < [$part xMax] && [$box xMax] > [$part xMin]
              && [$box yMin] < [$part yMax] && [$box yMax] > [$part yMin]} {
            set split 0
            fail "a VDD via at ([format %.2f [um [$box xMin]]], [format %.2f [um [$box yMin]]]) stands over $name" split
          }
        }
        continue
      }
      if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] < $signal_top} continue
      set layer_name [[$box getTechLayer] getName]
      set inside 0
      dict for {name part} $boxes {
        if {[$box xMin] >= [$part xMin] && [$box xMax] <= [$part xMax]
            && [$box yMin] >= [$part yMin] && [$box yMax] <= [$part yMax]} {
          set inside 1
        }
        set crossing [expr {[$box xMin] < [$part xMax] && [$box xMax] > [$part xMin]
          && [$box yMin] < [$part yMax] && [$box yMax] > [$part yMin]}]
        if {$net_name eq "VDD" && $crossing} {
          if {$layer_name eq "M9"} {
            incr across
          } else {
            set split 0
            fail "a VDD strap on $layer_name crosses $name" split
          }
        }
      }
      set between [expr {[$box xMin] >= $inner_x0 && [$box xMax] <= $inner_x1
        && [$box yMin] >= $inner_y0 && [$box yMax] <= $inner_y1}]
      if {$net_name eq "VDD_SW" && !$inside && !$between} {
        set split 0
        fail "a VDD_SW strap on $layer_name leaves the partitions and their channels" split
      }
    }
  }
}
if {$split} {
  pass "VDD off the partitions below M9 and without a via over them ($across M9 shapes across them), VDD_SW within them and their channels"
}
pass "routing layers: signals end at M7"

# Partition pin access
# Rows and cells stay a routing halo of 2 um away from every partition edge,
# so that the router can step down from each pin before it meets a cell. The
# halo is also the depth of each pin's exit in the channel, which no supply
# shape on the pin's layer may enter.
set halo [expr {int(2.0 * $dbu)}]
foreach key {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $key] || [dict get $settings $key] < 2.0} {
    fail "$key is [expr {[dict exists $settings $key] ? [dict get $settings $key] : {unset}}], under the 2 um halo"
  }
}
proc near_partition {box boxes margin} {
  dict for {name part} $boxes {
    if {[$box xMin] < [$part xMax] + $margin && [$box xMax] > [$part xMin] - $margin
        && [$box yMin] < [$part yMax] + $margin && [$box yMax] > [$part yMin] - $margin} {
      return $name
    }
  }
  return {}
}
set crowded 0
foreach row [$block getRows] {
  set name [near_partition [$row getBBox] $boxes [expr {$halo - 1}]]
  if {$name ne {}} {
    incr crowded
    fail "row [$row getName] lies within 2 um of $name" halo
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set name [near_partition [$inst getBBox] $boxes [expr {$halo - 1}]]
  if {$name ne {}} {
    incr crowded
    fail "cell [$inst getName] stands within 2 um of $name" halo
  }
}
set supply_shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      dict lappend supply_shapes [[$box getTechLayer] getName] $box
    }
  }
}
set blocked 0
set pins 0
dict for {name part} $boxes {
  foreach iterm [[dict get $partitions $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set mpins [[$iterm getMTerm] getMPins]
    if {![llength $mpins]} continue
    set layer [[[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer] getName]
    set pin [$iterm getBBox]
    incr pins
    # The exit runs from the edge that the pin lies on out into the channel,
    # as wide as the pin and an M5 spacing of 80 nm on each side
    set clearance [expr {int(0.08 * $dbu)}]
    set x0 [expr {[$pin xMin] - $clearance}]
    set y0 [expr {[$pin yMin] - $clearance}]
    set x1 [expr {[$pin xMax] + $clearance}]
    set y1 [expr {[$pin yMax] + $clearance}]
    set edges [list \
      [expr {abs([$pin yMax] - [$part yMax])}] north \
      [expr {abs([$pin yMin] - [$part yMin])}] south \
      [expr {abs([$pin xMax] - [$part xMax])}] east \
      [expr {abs([$pin xMin] - [$part xMin])}] west]
    set edge [lindex [lsort -stride 2 -integer -index 0 $edges] 1]
    switch $edge {
      north { set y0 [$part yMax]; set y1 [expr {[$part yMax] + $halo}] }
      south { set y1 [$part yMin]; set y0 [expr {[$part yMin] - $halo}] }
      east { set x0 [$part xMax]; set x1 [expr {[$part xMax] + $halo}] }
      west { set x1 [$part xMin]; set x0 [expr {[$part xMin] - $halo}] }
    }
    if {![dict exists $supply_shapes $layer]} continue
    foreach box [dict get $supply_shapes $layer] {
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        incr blocked
        fail "a supply strap on $layer blocks the exit of $name/[[$iterm getMTerm] getName]" exits
        break
      }
    }
  }
}
if {!$pins} {
  fail "no partition pins found"
} elseif {$crowded || $blocked} {
  puts "     $crowded rows and cells within the halo, $blocked of $pins pin exits blocked"
} else {
  pass "$pins partition pins, each with a clear exit, and no row or cell within 2 um of a partition"
}
