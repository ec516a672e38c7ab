# Partitions, error-store SRAMs and the keep-outs of the channels
#
# The partitions sit in a 2 x 2 array, the east copies mirrored (MY) so that
# every copy's inner edge faces the centre channel and its north edge faces
# the strip. The two error-store SRAMs stand upright in the strip on either
# side of the north partitions' pins, the west one MY and the east one R0, so
# that their pins (on the west edge in the LEF) face the centre.

source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set die [$block getDieArea]

# Partitions, by instance name
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "steq_part"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort $partitions]
if {$partitions ne {u_part0 u_part1 u_part2 u_part3}} {
  utl::error FLW 970 "partitions found: $partitions"
}
foreach name $partitions place $part_places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# Error-store SRAMs, the lower bank to the west
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend memories [$inst getName]
  }
}
set memories [lsort $memories]
if {[llength $memories] != 2} {
  utl::error FLW 971 "[llength $memories] error-store SRAMs, and two are needed"
}
set memory [[$block findInst [lindex $memories 0]] getMaster]
set memory_width [expr {double([$memory getWidth]) / $dbu}]
set memory_height [expr {double([$memory getHeight]) / $dbu}]
set memory_y [expr {double([$die yMax]) / $dbu - $memory_height - 8 * $row_height}]

# Every bus of the four partitions leaves the north partitions' pins, which
# stand on their north edges next to the centre line, and enters the strip
# there. Over those pins the strip is kept clear of the SRAMs, which are 42 um
# of the strip's 49 um. Standing on the centre line, they left the pins a
# slot of 5 um and global routing overflowed there (run node_route).
set pins_west [$die xMax]
set pins_east [$die xMin]
foreach name {u_part2 u_part3} {
  set inst [$block findInst $name]
  set top [[$inst getBBox] yMax]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {[$box yMax] == $top} {
      set pins_west [expr {min($pins_west, [$box xMin])}]
      set pins_east [expr {max($pins_east, [$box xMax])}]
    }
  }
}
set clearance 5.0
set west_x [expr {floor((double($pins_west) / $dbu - $clearance - $memory_width) / $site_width) * $site_width}]
set east_x [expr {ceil((double($pins_east) / $dbu + $clearance) / $site_width) * $site_width}]
place_macro -macro_name [lindex $memories 0] -location [list $west_x $memory_y] -orientation MY
place_macro -macro_name [lindex $memories 1] -location [list $east_x $memory_y] -orientation R0
utl::info FLW 973 [format "north partitions' pins from %.1f to %.1f um, SRAMs at %.1f and %.1f um" \
  [expr {double($pins_west) / $dbu}] [expr {double($pins_east) / $dbu}] $west_x $east_x]
foreach name $memories {
  [$block findInst $name] setPlacementStatus FIRM
}

# Channel cells
# The ring and the channels hold only the south partitions' clamps and
# boundary registers, the sample registers (and later repeaters), in an
# exclusive region. The north
# partitions' boundary cells stay in the strip, next to their north edges,
# except the sample registers of streams 2 and 3, which meet their partitions'
# south edges in the middle channel. A cell that also serves a north partition
# stays in the strip.
proc single_input {cell} {
  set inputs 0
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} { incr inputs }
  }
  expr {$inputs == 1 && ![[$cell getMaster] isSequential]}
}

# The cells between a partition pin and the register behind it: inverters
# (the scan flops have only QN), buffers and the clamp
proc register_path {cell toward_inputs} {
  set path [list $cell]
  for {set step 0} {$step < 3 && ![[$cell getMaster] isSequential]} {incr step} {
    set next {}
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {$toward_inputs && [$iterm isInputSignal] && [single_input $cell]} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set next [$other getInst] }
        }
      } elseif {!$toward_inputs && [$iterm isOutputSignal]} {
        set loads [lsort -unique [lmap other [$net getITerms] {
          expr {[$other isInputSignal] ? [$other getInst] : [continue]}
        }]]
        if {[llength $loads] == 1} { set next [lindex $loads 0] }
      }
    }
    if {$next eq {} || [[$next getMaster] isBlock]} break
    set cell $next
    lappend path $cell
  }
  return $path
}

proc boundary_cells {inst signals} {
  set cells {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set name [[$iterm getMTerm] getName]
    if {![string match $signals $name] || $name eq "clk"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] isBlock]} continue
      if {[$iterm isOutputSignal]} {
        lappend cells {*}[register_path $cell 0]
      } elseif {[$other isOutputSignal]} {
        lappend cells {*}[register_path $cell 1]
      }
    }
  }
  return $cells
}

set south [concat \
  [boundary_cells [$block findInst u_part0] *] \
  [boundary_cells [$block findInst u_part1] *]]
set north [concat \
  [boundary_cells [$block findInst u_part2] *] \
  [boundary_cells [$block findInst u_part3] *]]
set samples [concat \
  [boundary_cells [$block findInst u_part2] sample_*] \
  [boundary_cells [$block findInst u_part3] sample_*]]

# The sample pins' own registers, and the inverters behind their QN, stand
# in the south ring by the pins.
set inputs {}
foreach bterm [$block getBTerms] {
  if {![string match sample_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set register [$iterm getInst]
    if {![[$register getMaster] isSequential]} continue
    lappend inputs $register
    foreach output [$register getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [single_input [$load getInst]]} {
          lappend inputs [$load getInst]
        }
      }
    }
  }
}
set members [lsort -unique [concat \
  [lmap cell $south {expr {$cell in $north ? [continue] : $cell}}] $samples $inputs]]

# A register's own input gate (its synchronous reset) goes with it
foreach cell $members {
  if {![[$cell getMaster] isSequential]} continue
  set data [[$cell findITerm D] getNet]
  if {$data eq "NULL"} continue
  set loads {}
  set driver {}
  foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads [$iterm getInst]
    }
  }
  if {$driver ne {} && [llength [lsort -unique $loads]] == 1 && ![[$driver getMaster] isSequential]} {
    lappend members $driver
  }
}
set members [lsort -unique $members]

set region [odb::dbRegion_create $block channels]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region channels]
foreach cell $members {
  $group addInst $cell
}

# Region boxes: the ring, the centre channel and the middle channel
proc um_box {region x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
set width [expr {double([$die xMax]) / $dbu}]
set east_edge [expr {$east_x + $part_width}]
um_box $region 0 0 $width $gap_y
um_box $region 0 $gap_y $gap_x $strip_bottom
um_box $region $east_edge $gap_y $width $strip_bottom
um_box $region [expr {$gap_x + $part_width}] $gap_y $east_x $strip_bottom
um_box $region $gap_x [expr {$north_y - $gap_y}] [expr {$gap_x + $part_width}] $north_y
um_box $region $east_x [expr {$north_y - $gap_y}] $east_edge $north_y
utl::info FLW 972 "[llength $members] clamps and boundary registers in the channels"
