# Partition pins, for the R0 copy (u_part0, south-west)
#
# The centre line of the node lies along the east edge of this copy. Links,
# control, BIST and the clock leave the north edge near it, samples come in at
# the south edge at the mouth of the centre channel, and the scan chains go
# out on the east edge. The mirrored copies take the same pins mirrored.
#
# Each bus gets its own stretch of edge, laid out in order from west to east
# (south to north on the east edge). Pins stand five tracks apart, and buses
# one pitch more.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set ::pin_pitch 0.24
set ::constrained_pins {}

proc pin_row {edge start buses} {
  set position $start
  foreach bus $buses {
    set names {}
    foreach port [get_ports $bus] {
      lappend names [get_full_name $port]
    }
    lappend ::constrained_pins {*}$names
    set end [expr {$position + [llength $names] * $::pin_pitch}]
    set region $edge:[format %.3f $position]-[format %.3f $end]
    if {[llength $names] > 1} {
      set_io_pin_constraint -group -order -pin_names $names -region $region
    } else {
      set_io_pin_constraint -pin_names $names -region $region
    }
    set position [expr {$end + $::pin_pitch}]
  }
  return $position
}

proc row_length {buses} {
  set pins 0
  foreach bus $buses {
    incr pins [llength [get_ports $bus]]
  }
  expr {($pins + [llength $buses]) * $::pin_pitch}
}

# North edge, ending 4 um short of the centre line
set north {
  bist_en bist_sel bist_ce bist_we bist_addr bist_data bist_cmp bist_clear
  bist_last bist_fail bist_done
  tap_wr_valid tap_wr_antenna tap_wr_index tap_wr_data
  cfg_mu_shift cfg_pwr_shift cfg_pwr_floor
  rst_n scan_en clk pass_start pass_parity idle ready
  err_valid err_ok err_data psum_valid psum_tag psum_data
}
pin_row top [expr {$width - 4.0 - [row_length $north]}] $north

# South edge
set south {sample_valid sample_first sample_data}
pin_row bottom [expr {$width - 4.0 - [row_length $south]}] $south

# East edge, at mid height
set east {scan_in scan_out}
pin_row right [expr {($height - [row_length $east]) / 2}] $east

set unplaced [llength [lmap port [get_ports *] {
  if {[get_full_name $port] in $::constrained_pins} continue
  set port
}]]
if {$unplaced} {
  utl::error FLW 930 "$unplaced ports have no edge"
}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4
