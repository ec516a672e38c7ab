# VSS, VDD_SW and VDD across the partition edges, and the supply pins
#
# The top's grid and the partitions' grids share their M8 and M9 tracks, but
# pdngen stops each grid's straps short of every partition edge. The gaps in
# the VSS straps are filled, so that VSS is one net in metal, and those in
# the VDD straps that cross the partitions, so that they join the strip to
# the channels and the ring. So are the gaps
# in the VDD_SW straps across the channels between partitions, so that the
# switched rail is one net on the die as well as at the regulator. Those
# bridges cross the channels on M8 and M9 above the always-on straps, which
# run along the channels. The top grid leaves a short VDD stub across the
# channel on each such track, which reaches no bump and no other VDD strap on
# its own layer. The stub and its vias give way to the bridge, except on
# every fourth track across the centre channel, where they are the channel's
# only ties from M9 down to its M7 VDD strap. A bridge that would meet
# anything else is left out. The partitions' grid gets no pins
# from pdngen, so every VDD_SW strap on M9 becomes one, as the top grid's are
# for VDD and VSS.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
# A channel and the two grids' margins inside the partitions
set longest_gap [expr {20 * $dbu}]

# Straps of a net on one layer, keyed by their track
proc strap_lines {net layer horizontal} {
  set lines {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      if {$horizontal} {
        dict lappend lines [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
      } else {
        dict lappend lines [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
      }
    }
  }
  return $lines
}

# Boxes of every other supply net on a layer, and its vias to that layer
proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  list [$via getBottomLayer] [$via getTopLayer]
}

proc other_boxes {net layer} {
  set found {}
  foreach other [[ord::get_db_block] getNets] {
    if {$other eq $net || [$other getSigType] ni {POWER GROUND}} continue
    foreach wire [$other getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] ? ($layer in [via_layers $box]) : ([$box getTechLayer] eq $layer)} {
          lappend found [list $box [$other getName] [$box isVia] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $found
}

# VDD across the partitions
# pdngen leaves the third track of each M9 pitch empty over the partitions.
# Each such track gets a VDD strap over the whole partition, so that the
# top's VDD straps in the strip continue down to the channels and the ring.
# The gaps at the edges are filled below. A track is taken as empty where no
# strap of another net on M9 comes within the layer's wide spacing of it.
set supply [$block findNet VDD]
set m9 [$tech findLayer M9]
set clearance [expr {$dbu * 1.0}]
set across [odb::dbSWire_create $supply ROUTED]
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "steq_part"} continue
  set part [$inst getBBox]
  set others {}
  foreach other [other_boxes $supply $m9] {
    lassign $other box other_name via x0 y0 x1 y1
    if {$y1 <= [$part yMin] || $y0 >= [$part yMax] || $x1 <= [$part xMin] || $x0 >= [$part xMax]} continue
    lappend others [list $x0 $x1]
  }
  foreach track [dict keys [strap_lines $supply $m9 0]] {
    lassign $track low high
    if {$low < [$part xMin] || $high > [$part xMax]} continue
    set free 1
    foreach other $others {
      lassign $other x0 x1
      if {$x1 + $clearance > $low && $x0 - $clearance < $high} {
        set free 0
        break
      }
    }
    if {!$free} continue
    odb::dbSBox_create $across $m9 $low [$part yMin] $high [$part yMax] STRIPE
    incr added
  }
}
utl::info FLW 984 "$added VDD straps on M9 across the partitions"

# M7 pair at each partition's middle
# Sign-off's drop analysis draws each partition's whole current from one
# node tied to the middle of the partition's M6 pin straps. With the nearest
# M7 landings 1.1 um (VDD_SW) and 3.9 um (VSS) from that line, the M6 between
# took 3.9 and 8.6 mV of the top's drop (runs/ir_layers.rst), and VSS read
# 2.56% against 1.9% in run clean4. A VSS and a VDD_SW strap therefore stand
# astride the middle, one track pitch or more of space between them, so that
# both land at that line. In the silicon they are two more straps, each
# landing on every M6 strap of its net. Each is a copy of its net's M7 strap
# nearest to the middle, moved by a whole number of M7 tracks, with that
# strap's M6-M7 and M7-M8 vias where the moved via still lies on the net's
# M6 pin or M8 strap. They stand at the same places of the partition in the
# MY copies, so the partition's sources file holds for every copy.
set m7 [$tech findLayer M7]
set m7_track [$m7 getPitch]
set m7_space [expr {round(0.072 * $dbu)}]
set pair_vias 0
set pair_straps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "steq_part"} continue
  set part [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    utl::error FLW 988 "[$inst getName] is placed $orient; the M7 pair is drawn for R0 and MY only"
  }
  set middle [expr {([$part xMin] + [$part xMax]) / 2}]
  # VSS on the partition's west side of the middle, VDD_SW on its east side,
  # mirrored in the MY copies
  set west [expr {$orient eq "R0" ? {VSS} : {VDD_SW}}]
  foreach {net_name pin_name} {VSS VSS VDD_SW VDD} {
    set net [$block findNet $net_name]
    # The net's M7 straps over this partition, by centre
    set straps [dict create]
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m7} continue
        if {[$box xMin] < [$part xMin] || [$box xMax] > [$part xMax]} continue
        if {[$box yMax] <= [$part yMin] || [$box yMin] >= [$part yMax]} continue
        dict lappend straps [expr {([$box xMin] + [$box xMax]) / 2}] $box
      }
    }
    if {[dict size $straps] == 0} {
      utl::error FLW 989 "no $net_name M7 strap over [$inst getName]"
    }
    set nearest ""
    foreach centre [dict keys $straps] {
      if {$nearest eq "" || abs($centre - $middle) < abs($nearest - $middle)} {
        set nearest $centre
      }
    }
    set strap [lindex [dict get $straps $nearest] 0]
    set width [expr {[$strap xMax] - [$strap xMin]}]
    # Whole tracks towards the middle, stopping half the spacing short of it
    set reach [expr {$width / 2 + $m7_space / 2}]
    if {$net_name eq $west} {
      set target [expr {$middle - $reach}]
      set dx [expr {int(floor(double($target - $nearest) / $m7_track)) * $m7_track}]
    } else {
      set target [expr {$middle + $reach}]
      set dx [expr {int(ceil(double($target - $nearest) / $m7_track)) * $m7_track}]
    }

    # The net's M6 pin shapes of this copy and its M8 straps
    set landing_boxes {M6 {} M8 {}}
    foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6"} continue
        if {$orient eq "R0"} {
          set x0 [expr {[$part xMin] + [$box xMin]}]
          set x1 [expr {[$part xMin] + [$box xMax]}]
        } else {
          set x0 [expr {[$part xMax] - [$box xMax]}]
          set x1 [expr {[$part xMax] - [$box xMin]}]
        }
        dict lappend landing_boxes M6 [list $x0 [expr {[$part yMin] + [$box yMin]}] $x1 [expr {[$part yMin] + [$box yMax]}]]
      }
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          dict lappend landing_boxes M8 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }

    set copy [odb::dbSWire_create $net ROUTED]
    foreach piece [dict get $straps $nearest] {
      odb::dbSBox_create $copy $m7 [expr {[$piece xMin] + $dx}] [$piece yMin] \
        [expr {[$piece xMax] + $dx}] [$piece yMax] STRIPE
      incr pair_straps
    }
    foreach wire [$net getSWires] {
      if {$wire eq $copy} continue
      foreach box [$wire getWires] {
        if {![$box isVia]} continue
        lassign [$box getViaXY] x y
        if {$x < [$strap xMin] || $x > [$strap xMax] || $y < [$part yMin] || $y > [$part yMax]} continue
        lassign [via_layers $box] bottom top
        if {$top ne $m7 && $bottom ne $m7} continue
        set other [expr {$top eq $m7 ? [$bottom getName] : [$top getName]}]
        set moved [list [expr {[$box xMin] + $dx}] [$box yMin] [expr {[$box xMax] + $dx}] [$box yMax]]
        set lands 0
        foreach landing [dict get $landing_boxes $other] {
          lassign $landing lx0 ly0 lx1 ly1
          if {$lx0 <= [lindex $moved 0] && $lx1 >= [lindex $moved 2] && $ly0 <= [lindex $moved 1] && $ly1 >= [lindex $moved 3]} {
            set lands 1
            break
          }
        }
        if {!$lands} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        odb::dbSBox_create $copy $via [expr {$x + $dx}] $y STRIPE
        incr pair_vias
      }
    }
  }
}
utl::info FLW 983 "$pair_straps M7 strap pieces astride the partitions' middles, $pair_vias vias with them"

# VDD_SW tracks across the centre channel, south to north, and the channel's
# middle
set switched_tracks [lsort -integer [lmap track [dict keys [strap_lines [$block findNet VDD_SW] \
  [$tech findLayer M8] 1]] {lindex $track 0}]]
set channel_middle [expr {([[[$block findInst u_part0] getBBox] xMax] + [[[$block findInst u_part1] getBBox] xMin]) / 2}]
set tied 0

foreach net_name {VSS VDD_SW VDD} {
  set net [$block findNet $net_name]
  set joins [odb::dbSWire_create $net ROUTED]
  set joined 0
  set removed 0
  set blocked 0
  foreach layer_name {M8 M9} {
    set layer [$tech findLayer $layer_name]
    set horizontal [expr {$layer_name eq "M8"}]
    set others [other_boxes $net $layer]
    dict for {track pieces} [strap_lines $net $layer $horizontal] {
      lassign $track low high
      set pieces [lsort -integer -index 0 $pieces]
      foreach this [lrange $pieces 0 end-1] next [lrange $pieces 1 end] {
        set from [lindex $this 1]
        set to [lindex $next 0]
        if {$to <= $from || $to - $from > $longest_gap} continue
        if {$horizontal} {
          set gap [list $from $low $to $high]
        } else {
          set gap [list $low $from $high $to]
        }
        lassign $gap gap_x0 gap_y0 gap_x1 gap_y1

        # VDD ties in the centre channel
        # The VDD stub on a VDD_SW track across the centre channel carries
        # the only vias from the channel's M9 VDD strap down to its M7 VDD
        # strap. Every fourth such track keeps its stub and gets no bridge,
        # else the channel's M7 is fed from its two ends only.
        if {$net_name eq "VDD_SW" && $horizontal && $gap_x0 < $channel_middle && $gap_x1 > $channel_middle
            && [lsearch -exact $switched_tracks $low] % 4 == 0} {
          incr tied
          continue
        }

        # What stands in the gap: only a VDD stub inside it, with its vias,
        # may give way
        set in_gap {}
        set clear 1
        foreach other $others {
          lassign $other box other_name via x0 y0 x1 y1
          if {$x1 <= $gap_x0 || $x0 >= $gap_x1 || $y1 <= $gap_y0 || $y0 >= $gap_y1} continue
          if {$net_name ne "VDD_SW" || $other_name ne "VDD" ||
              $x0 < $gap_x0 || $x1 > $gap_x1 || $y0 < $gap_y0 || $y1 > $gap_y1} {
            set clear 0
            break
          }
          lappend in_gap $box
        }
        if {!$clear} {
          incr blocked
          continue
        }
        foreach box $in_gap {
          odb::dbSBox_destroy $box
          incr removed
        }
        odb::dbSBox_create $joins $layer {*}$gap STRIPE
        incr joined
      }
    }
  }
  if {$net_name eq "VDD_SW"} {
    utl::info FLW 977 "$tied VDD_SW tracks across the centre channel keep their VDD ties"
  }
  utl::info FLW 980 "$joined gaps in the $net_name straps filled, $removed VDD shapes removed from them,\
    $blocked left open"
}

# VDD on M9 in the centre channel
# The channel's VDD strap is bridged to the VDD strap over the west
# partitions beside it, 1.28 um away, by short M9 pieces at a 5 um pitch, so
# that both carry the channel's current from the strip. One joined strap of
# 5.28 um did the same but broke the deck's maximum M9 width (M9.W.5 takes
# what is left of M9 after two shrinks of 1 um each, so a piece 2 um high
# between two 2 um straps leaves nothing). The gap holds no other net, so
# spacing to the VSS straps either side stays as pdngen drew it.
set supply [$block findNet VDD]
set m9 [$tech findLayer M9]
set west_edge [[[$block findInst u_part0] getBBox] xMax]
set east_edge [[[$block findInst u_part1] getBBox] xMin]
set lines [strap_lines $supply $m9 0]
set channel_track ""
set longest 0
dict for {track pieces} $lines {
  lassign $track low high
  if {$low < $west_edge || $high > $east_edge} continue
  set length [tcl::mathop::+ 0 {*}[lmap piece $pieces {expr {[lindex $piece 1] - [lindex $piece 0]}}]]
  if {$length > $longest} {
    set longest $length
    set channel_track $track
  }
}
if {$channel_track eq ""} {
  utl::error FLW 976 "no VDD strap on M9 in the centre channel"
}
lassign $channel_track channel_low channel_high
set neighbour ""
foreach track [dict keys $lines] {
  lassign $track low high
  if {$high < $channel_low && ($neighbour eq "" || $high > [lindex $neighbour 1])} {
    set neighbour $track
  }
}
set fill_low [lindex $neighbour 1]
if {$neighbour eq "" || $channel_low - $fill_low > 1.5 * $dbu} {
  utl::error FLW 975 "no VDD strap on M9 within 1.5 um west of the centre channel's"
}
# Only where both straps run
proc covered {pieces} {
  set spans {}
  foreach piece [lsort -integer -index 0 $pieces] {
    lassign $piece y0 y1
    if {[llength $spans] && $y0 <= [lindex $spans end 1]} {
      lset spans end 1 [expr {max([lindex $spans end 1], $y1)}]
    } else {
      lappend spans [list $y0 $y1]
    }
  }
  return $spans
}
set channel_spans [covered [dict get $lines $channel_track]]
set neighbour_spans [covered [dict get $lines $neighbour]]
set bottom [tcl::mathfunc::min {*}[lmap span $channel_spans {lindex $span 0}]]
set top [tcl::mathfunc::max {*}[lmap span $channel_spans {lindex $span 1}]]
foreach other [other_boxes $supply $m9] {
  lassign $other - other_name via x0 y0 x1 y1
  if {$x1 > $fill_low && $x0 < $channel_low && $y1 > $bottom && $y0 < $top} {
    utl::error FLW 974 "$other_name on M9 between the centre channel's VDD straps"
  }
}
set bridge_height [expr {2 * $dbu}]
set bridge_pitch [expr {5 * $dbu}]
set bridges [odb::dbSWire_create $supply ROUTED]
set bridged 0
for {set y [expr {$bottom + $bridge_pitch / 2}]} {$y + $bridge_height <= $top} {incr y $bridge_pitch} {
  set inside 0
  foreach spans [list $channel_spans $neighbour_spans] {
    foreach span $spans {
      if {[lindex $span 0] <= $y && [lindex $span 1] >= $y + $bridge_height} {
        incr inside
        break
      }
    }
  }
  if {$inside < 2} continue
  odb::dbSBox_create $bridges $m9 $fill_low $y $channel_low [expr {$y + $bridge_height}] STRIPE
  incr bridged
}
utl::info FLW 969 "$bridged M9 bridges between the centre channel's VDD strap and its west neighbour"

# A VDD strap on M5 down the south half of the centre channel
# The worst VDD drop of runs node_closure and node_closure4 stood at a clock
# buffer on the channel's east side (BUFx12, 28 uW). The channel's rows run
# from x 173.5 to 179.2 um, and of its two VDD straps on M5 only the west
# one, at 174.18 um, lies over them and takes the rails' via stacks. The
# east one, at 179.58 um, meets no rail in the channel, so the current of
# the cells on the east side ran up to 4.4 um along the 18 nm rails. In
# OpenROAD's analysis of the routed node with each cell at its sign-off
# power (runs/ir_channel_straps.rst), ideal M1 and M2 rails took that drop
# from 12.9 to 5.1 mV, and a strap half-way between the two, with a copy of
# the west strap's via stacks wherever a rail and an M6 strap reach it, to
# 9.0 mV. Over the whole channel the strap and its M3 pads took 9 tracks
# from the channels' crossing, and global routing of the next build left
# 2 overflows there, so the strap stops at the east-west channel. The
# north half read 9.7 mV without it.
proc channel_straps {supply layer_name offsets south_only} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set west_edge [[[$block findInst u_part0] getBBox] xMax]
  set east_edge [[[$block findInst u_part1] getBBox] xMin]
  set part_top [[[$block findInst u_part0] getBBox] yMax]

  # The channel's westmost strap on this layer, and its longest piece
  set lines [strap_lines $supply $layer 0]
  set strap ""
  foreach track [lsort -integer -index 0 [dict keys $lines]] {
    lassign $track low high
    if {$low >= $west_edge && $high <= $east_edge} {
      set strap $track
      break
    }
  }
  if {$strap eq ""} {
    utl::error FLW 968 "no VDD strap on $layer_name in the centre channel"
  }
  set south ""
  foreach piece [dict get $lines $strap] {
    if {$south_only && [lindex $piece 0] >= $part_top} continue
    if {$south eq "" || [lindex $piece 1] - [lindex $piece 0] > [lindex $south 1] - [lindex $south 0]} {
      set south $piece
    }
  }
  if {$south eq ""} {
    utl::error FLW 958 "no piece of the VDD strap on $layer_name in the centre channel"
  }
  lassign $strap strap_low strap_high
  lassign $south south_y0 south_y1
  if {$south_only} {
    set south_y1 [expr {min($south_y1, $part_top)}]
  }
  set half_width [expr {($strap_high - $strap_low) / 2}]

  # The strap's via stacks, by height, and VDD metal on other layers
  set stacks {}
  set pads {}
  foreach wire [$supply getSWires] {
    foreach box [$wire getWires] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x < $strap_low || $x > $strap_high || $y < $south_y0 || $y > $south_y1} continue
      if {[$box isVia]} {
        dict lappend stacks $y $box
      } elseif {[$box getTechLayer] ne $layer && [$box xMin] >= $strap_low && [$box xMax] <= $strap_high
                && [$box getDY] < $dbu} {
        # a via stack's landing pad on a layer between its ends
        dict lappend pads $y $box
      }
    }
  }
  set metal {}
  set near [expr {10 * $dbu}]
  foreach wire [$supply getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] eq $layer} continue
      if {[$box xMax] < $strap_low - $near || [$box xMin] > $strap_high + $near} continue
      if {[$box yMax] < $south_y0 || [$box yMin] > $south_y1} continue
      foreach y [dict keys $stacks] {
        if {[$box yMin] <= $y && [$box yMax] >= $y} {
          dict lappend metal $y $box
        }
      }
    }
  }
  set track_grid [$block findTrackGrid $layer]
  lassign [$track_grid getGridPatternX 0] track_origin - track_step
  set added [odb::dbSWire_create $supply ROUTED]
  set copied 0
  foreach offset $offsets {
    set centre [expr {($strap_low + $strap_high) / 2 + round($offset * $dbu)}]
    set centre [expr {$track_origin + round(double($centre - $track_origin) / $track_step) * $track_step}]
    set x0 [expr {$centre - $half_width}]
    set x1 [expr {$centre + $half_width}]
    if {$x0 < $west_edge || $x1 > $east_edge} {
      utl::error FLW 959 "a new VDD strap on $layer_name at [expr {double($centre) / $dbu}] um leaves the centre channel"
    }
    foreach other [other_boxes $supply $layer] {
      lassign $other - other_name via ox0 oy0 ox1 oy1
      if {$ox1 + $dbu / 4 > $x0 && $ox0 - $dbu / 4 < $x1 && $oy1 > $south_y0 && $oy0 < $south_y1} {
        utl::error FLW 967 "$other_name on $layer_name within 0.25 um of a new VDD strap at [expr {double($centre) / $dbu}] um"
      }
    }
    odb::dbSBox_create $added $layer $x0 $south_y0 $x1 $south_y1 STRIPE
    dict for {y vias} $stacks {
      # The stack's far layers, below and above the strap's
      set levels [lsort -unique -integer [concat {*}[lmap via $vias {lmap l [via_layers $via] {$l getRoutingLevel}}]]]
      set ends {}
      foreach level [list [lindex $levels 0] [lindex $levels end]] {
        if {$level != [$layer getRoutingLevel]} {
          lappend ends $level
        }
      }
      set lands 1
      foreach level $ends {
        set found 0
        if {[dict exists $metal $y]} {
          foreach box [dict get $metal $y] {
            if {[[$box getTechLayer] getRoutingLevel] == $level && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
              set found 1
              break
            }
          }
        }
        if {!$found} {
          set lands 0
        }
      }
      if {!$lands} continue
      foreach via $vias {
        set block_via [$via getBlockVia]
        set def [expr {$block_via ne "NULL" ? $block_via : [$via getTechVia]}]
        set via_x [expr {([$via xMin] + [$via xMax]) / 2 - ($strap_low + $strap_high) / 2 + $centre}]
        odb::dbSBox_create $added $def $via_x [expr {([$via yMin] + [$via yMax]) / 2}] STRIPE
        incr copied
      }
      if {[dict exists $pads $y]} {
        foreach pad [dict get $pads $y] {
          set shift [expr {$centre - ($strap_low + $strap_high) / 2}]
          odb::dbSBox_create $added [$pad getTechLayer] [expr {[$pad xMin] + $shift}] [$pad yMin] \
            [expr {[$pad xMax] + $shift}] [$pad yMax] [$pad getWireShapeType]
        }
      }
    }
  }
  utl::info FLW 948 "[llength $offsets] VDD straps on $layer_name added in the centre channel from\
    [expr {double($south_y0) / $dbu}] to [expr {double($south_y1) / $dbu}] um, $copied vias"
}

set supply [$block findNet VDD]
channel_straps $supply M5 {2.7} 1

# VDD pins
# The top grid's M9 straps are the pins of VDD, and pdngen made them one pin
# of many boxes, stubs included. The pin is drawn again from the straps that
# are left.
set supply [$block findNet VDD]
set m9 [$tech findLayer M9]
foreach bterm [$supply getBTerms] {
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  foreach wire [$supply getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      odb::dbBox_create $pin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  $pin setPlacementStatus FIRM
  utl::info FLW 982 "[llength [$pin getBoxes]] VDD pin shapes on M9"
}

# VDD_SW pins
set switched [$block findNet VDD_SW]
set bterm [odb::dbBTerm_create $switched VDD_SW]
$bterm setSigType POWER
$bterm setIoType INOUT
set pins 0
foreach wire [$switched getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m9} continue
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
    incr pins
  }
}
utl::info FLW 981 "$pins VDD_SW pins on M9"

# Partition pin exits
# A top strap on a partition pin's layer in front of the pin leaves the router
# no straight way out of it (34 of 948 pins on M5 in run node_grid). Such a
# strap is cut back out of the band of 2 um along the partition's edge, the
# routing halo in which no row stands, with its vias there.
set halo [expr {2 * $dbu}]
set clearance [expr {$dbu * 2 / 25}]
set strap_boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        dict lappend strap_boxes [[$box getTechLayer] getName] $box
      }
    }
  }
}
set cuts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "steq_part"} continue
  set part [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || ![llength [$mterm getMPins]]} continue
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    if {![dict exists $strap_boxes $layer]} continue
    set pin [$iterm getBBox]
    set edges [list \
      [expr {abs([$pin yMax] - [$part yMax])}] north \
      [expr {abs([$pin yMin] - [$part yMin])}] south \
      [expr {abs([$pin xMax] - [$part xMax])}] east \
      [expr {abs([$pin xMin] - [$part xMin])}] west]
    set edge [lindex [lsort -stride 2 -integer -index 0 $edges] 1]
    set x0 [expr {[$pin xMin] - $clearance}]
    set x1 [expr {[$pin xMax] + $clearance}]
    set y0 [expr {[$pin yMin] - $clearance}]
    set y1 [expr {[$pin yMax] + $clearance}]
    switch $edge {
      north { set band [list y [$part yMax] [expr {[$part yMax] + $halo}]] }
      south { set band [list y [expr {[$part yMin] - $halo}] [$part yMin]] }
      east { set band [list x [$part xMax] [expr {[$part xMax] + $halo}]] }
      west { set band [list x [expr {[$part xMin] - $halo}] [$part xMin]] }
    }
    lassign $band axis low high
    if {$axis eq "y"} {
      set y0 $low; set y1 $high
    } else {
      set x0 $low; set x1 $high
    }
    foreach box [dict get $strap_boxes $layer] {
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        if {!([dict exists $cuts $box] && $band in [dict get $cuts $box])} {
          dict lappend cuts $box $band
        }
      }
    }
  }
}
set vias 0
dict for {box bands} $cuts {
  set wire [$box getSWire]
  set layer [$box getTechLayer]
  set type [$box getWireShapeType]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
  set axis [lindex $bands 0 0]
  if {[llength [lsort -unique [lmap band $bands {lindex $band 0}]]] > 1} {
    utl::error FLW 978 "a strap on [$layer getName] at ([expr {$bx0 / $dbu}], [expr {$by0 / $dbu}]) lies in front of pins on two kinds of edge"
  }
  if {$axis eq "y"} {
    set start $by0; set end $by1
  } else {
    set start $bx0; set end $bx1
  }

  # Vias in the bands
  foreach band $bands {
    lassign $band axis low high
    if {$axis eq "y"} {
      set gone [list $bx0 [expr {max($by0, $low)}] $bx1 [expr {min($by1, $high)}]]
    } else {
      set gone [list [expr {max($bx0, $low)}] $by0 [expr {min($bx1, $high)}] $by1]
    }
    lassign $gone gx0 gy0 gx1 gy1
    foreach via [$wire getWires] {
      if {![$via isVia] || $layer ni [via_layers $via]} continue
      if {[$via xMin] < $gx1 && [$via xMax] > $gx0 && [$via yMin] < $gy1 && [$via yMax] > $gy0} {
        odb::dbSBox_destroy $via
        incr vias
      }
    }
  }

  # The strap again, without the bands
  odb::dbSBox_destroy $box
  set kept {}
  set from $start
  foreach band [lsort -integer -index 1 $bands] {
    lassign $band axis low high
    if {$low > $from} {
      lappend kept [list $from $low]
    }
    set from [expr {max($from, $high)}]
  }
  if {$end > $from} {
    lappend kept [list $from $end]
  }
  foreach piece $kept {
    lassign $piece low high
    if {$axis eq "y"} {
      odb::dbSBox_create $wire $layer $bx0 $low $bx1 $high $type
    } else {
      odb::dbSBox_create $wire $layer $low $by0 $high $by1 $type
    }
  }
}
utl::info FLW 979 "[dict size $cuts] straps cut back from partition pins, $vias vias with them"

# Merged strap width
# Two straps of one net on M8 or M9 that overlap along their length on
# different tracks merge into metal wider than either. A VSS pair on M9
# merged into 2.08 um in the east-west channel (design review G9), over the
# kit's 2 um on both layers, which the deck's width rule does not see. The
# build stops on one.
set max_width [expr {2 * $dbu}]
foreach net_name {VDD VSS VDD_SW} {
  set net [$block findNet $net_name]
  foreach layer_name {M8 M9} {
    set layer [$tech findLayer $layer_name]
    set horizontal [expr {$layer_name eq "M8"}]
    set straps {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {$horizontal} {
          lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] across0 across1 along0 along1
        } else {
          lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] across0 across1 along0 along1
        }
        # Bridges run across the layer's direction
        if {$along1 - $along0 <= $across1 - $across0} continue
        lappend straps [list $across0 $across1 $along0 $along1]
      }
    }
    set straps [lsort -integer -index 0 $straps]
    set count [llength $straps]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $straps $i] a0 a1 l0 l1
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $straps $j] b0 b1 m0 m1
        if {$b0 >= $a1} break
        if {$m0 > $l1 || $m1 < $l0} continue
        if {max($a1, $b1) - min($a0, $b0) <= $max_width} continue
        utl::error FLW 944 "$net_name straps on $layer_name merge into\
          [expr {(max($a1, $b1) - min($a0, $b0)) / double($dbu)}] um across\
          [expr {min($a0, $b0) / double($dbu)}] to [expr {max($a1, $b1) / double($dbu)}] um,\
          along [expr {max($l0, $m0) / double($dbu)}] um"
      }
    }
  }
}
utl::info FLW 945 "no VDD, VSS or VDD_SW straps on M8 or M9 merge wider than 2 um"
