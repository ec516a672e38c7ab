# VSS across the partition edges, and the VDD_SW pins
#
# The top's grid and the partitions' grids share their M8 and M9 tracks, but
# pdngen stops each grid's straps short of every partition edge. The gaps in
# the VSS straps are filled, so that VSS is one net in metal, while VDD and
# VDD_SW stay split. The partitions' grid gets no pins from pdngen, so every
# VDD_SW strap on M9 becomes one, as the top grid's are for VDD and VSS.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set longest_gap [expr {12 * $dbu}]

set ground [$block findNet VSS]
set joins [odb::dbSWire_create $ground ROUTED]
set joined 0
foreach layer_name {M8 M9} {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {$layer_name eq "M8"}]
  set lines {}
  foreach wire [$ground getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      if {$horizontal} {
        dict lappend lines [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
      } else {
        dict lappend lines [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
      }
    }
  }
  dict for {track pieces} $lines {
    lassign $track low high
    set pieces [lsort -integer -index 0 $pieces]
    foreach this [lrange $pieces 0 end-1] next [lrange $pieces 1 end] {
      set from [lindex $this 1]
      set to [lindex $next 0]
      if {$to <= $from || $to - $from > $longest_gap} continue
      if {$horizontal} {
        odb::dbSBox_create $joins $layer $from $low $to $high STRIPE
      } else {
        odb::dbSBox_create $joins $layer $low $from $high $to STRIPE
      }
      incr joined
    }
  }
}
utl::info FLW 980 "$joined gaps in the VSS straps filled"

# VDD_SW pins
set switched [$block findNet VDD_SW]
set bterm [odb::dbBTerm_create $switched VDD_SW]
$bterm setSigType POWER
$bterm setIoType INOUT
set pins 0
set m9 [$tech findLayer M9]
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
