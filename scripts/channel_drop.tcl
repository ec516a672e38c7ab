# Worst VDD drop in the channels and the ring, from sign-off's voltage file
# Usage: NODE_ODB=node.odb VOLTAGE_CSV=VDD.voltage.csv openroad -no_init -exit scripts/channel_drop.tcl
# Prints "CHANNEL_DROP percent" against the highest voltage in the file.

read_db $::env(NODE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions {}
set strip_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "steq_part"} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set strip_bottom [expr {max($strip_bottom, [$box yMax])}]
  }
}
if {[llength $partitions] != 4} {
  error "found [llength $partitions] partitions, not 4"
}

# Columns by their header names
set stream [open $::env(VOLTAGE_CSV)]
set header [split [string tolower [gets $stream]] ","]
set x_column [lsearch -regexp $header {^\s*x}]
set y_column [lsearch -regexp $header {^\s*y}]
set v_column [lsearch -regexp $header {volt}]
if {$x_column < 0 || $y_column < 0 || $v_column < 0} {
  error "unknown columns in $::env(VOLTAGE_CSV): $header"
}
set highest -1.0
set lowest {}
set points 0
while {[gets $stream line] >= 0} {
  set fields [split $line ","]
  set x [lindex $fields $x_column]
  set y [lindex $fields $y_column]
  set voltage [lindex $fields $v_column]
  if {![string is double -strict $x] || ![string is double -strict $y] || ![string is double -strict $voltage]} {
    error "unparsed line: $line"
  }
  set highest [expr {max($highest, $voltage)}]
  # Coordinates in um, as the voltage file gives them
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  if {$y >= $strip_bottom} continue
  set inside 0
  foreach part $partitions {
    lassign $part x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set inside 1
      break
    }
  }
  if {$inside} continue
  incr points
  if {$lowest eq {} || $voltage < $lowest} {
    set lowest $voltage
  }
}
close $stream
if {$points == 0} {
  error "no point of the voltage file lies in the channels or the ring"
}
puts [format "CHANNEL_DROP %.3f (%d points, %.4f V against %.4f V)" \
  [expr {100.0 * ($highest - $lowest) / $highest}] $points $lowest $highest]
