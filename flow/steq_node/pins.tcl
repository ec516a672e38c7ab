# Node pins
#
# The upstream links (psum_in, err_out) leave the west edge and the
# downstream links (psum_out, err_in) the east edge, both beside the strip
# where the combiner and the error link sit. The sample streams enter the
# south edge at the mouth of the centre channel, in the order of the
# partitions that they feed from west to east (0, 2, 3, 1): streams 0 and 1 go
# straight into the south partitions, and 2 and 3 run up the channel. Test,
# clock and supply pins are on the north edge, either side of the error-store
# SRAMs on the centre line.

source [file join [file dirname [info script]] geometry.tcl]
set die [[ord::get_db_block] getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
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

# Links beside the strip
pin_row left [expr {$strip_bottom + 2.0}] {psum_in_valid psum_in_data err_out_valid err_out_sop err_out_data}
pin_row right [expr {$strip_bottom + 2.0}] {psum_out_valid psum_out_data err_in_valid err_in_sop err_in_data}

# Samples, centred on the centre channel
set south {}
foreach stream {0 2 3 1} {
  set data {}
  for {set bit [expr {24 * $stream}]} {$bit < 24 * $stream + 24} {incr bit} {
    lappend data "sample_data\[$bit\]"
  }
  lappend south [list "sample_valid\[$stream\]" "sample_first\[$stream\]" {*}$data]
}
pin_row bottom [expr {($width - [row_length $south]) / 2}] $south

# North edge, either side of the SRAMs
set west_of_memories {tck trst_n tms tdi tdo test_mode scan_en scan_in}
set east_of_memories {clk rst_n pwr_req pwr_good scan_out}
set memory_width [expr {double([[$db findMaster fakeram_256x64] getWidth]) / $dbu}]
pin_row top [expr {$width / 2 - $memory_width - 4.0 - [row_length $west_of_memories]}] $west_of_memories
pin_row top [expr {$width / 2 + $memory_width + 4.0}] $east_of_memories

set unplaced [llength [lmap port [get_ports *] {
  if {[get_full_name $port] in $::constrained_pins} continue
  set port
}]]
if {$unplaced} {
  utl::error FLW 960 "$unplaced ports have no edge"
}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4
