# Static drop of the node's top grid from the bumps to the partition landings
# Usage: see scripts/top_drop.sh, which sets TOP_ODB, TOP_SIGNOFF, TOP_PART_SIGNOFF,
# TOP_SOURCES, TOP_PART_SOURCES, TOP_LIMITS, TOP_OUT and PLATFORM_DIR.

proc fail {message} {
  puts "top_drop: $message"
  puts "TOP DROP FAIL"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  if {![file exists $::env($name)]} { fail "$name: $::env($name) does not exist" }
  return $::env($name)
}

proc read_lines {path} {
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  return $lines
}

# Points per net from a sources file: NET = [ ["LAYER", x, y], ... ]
proc read_sources {path} {
  set points [dict create]
  set net ""
  set number 0
  foreach line [read_lines $path] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || $line eq {[power.sources]}} { continue }
    if {[regexp {^(\w+)\s*=\s*\[$} $line -> net]} { continue }
    if {$line eq "\]"} { set net ""; continue }
    if {$net ne "" && [regexp {^\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\],?$} $line -> layer x y]
        && [string is double -strict $x] && [string is double -strict $y]} {
      dict lappend points $net [list $layer $x $y]
      continue
    }
    fail "$path:$number: unparsed line: $line"
  }
  if {[dict size $points] == 0} { fail "$path: no points" }
  return $points
}

# Shapes of a net on one layer, as {xMin yMin xMax yMax}
proc net_boxes {net layer_name} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc box_at {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $box }
  }
  return ""
}

set volts 0.7
set rails {VDD VDD_SW VSS}
set lumped [expr {[info exists ::env(TOP_DROP_LUMPED)] && $::env(TOP_DROP_LUMPED) eq "1"}]

set odb_file [input TOP_ODB]
set signoff [input TOP_SIGNOFF]
set part_signoff [input TOP_PART_SIGNOFF]
set sources_file [input TOP_SOURCES]
set part_sources_file [input TOP_PART_SOURCES]
set limits_file [input TOP_LIMITS]
set platform [input PLATFORM_DIR]
set out [expr {[info exists ::env(TOP_OUT)] && $::env(TOP_OUT) ne "" ? $::env(TOP_OUT) : "."}]
file mkdir $out

read_db $odb_file
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Limit and SRAM power from the node's limits
set section ""
set limit_pct ""
set macro_mw [dict create]
foreach line [read_lines $limits_file] {
  if {[regexp {^\s*\[([\w.]+)\]\s*$} $line -> section]} { continue }
  if {$section eq "limits" && [regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $line -> limit_pct]} { continue }
  if {$section eq "power.macro_mw" && [regexp {^\s*(\w+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} {
    dict set macro_mw $master $milliwatts
  }
}
if {$limit_pct eq ""} { fail "$limits_file: no ir_drop_pct under \[limits\]" }

# Partition power, the partition sign-off's power_mw figure
set report [read [set stream [open [file join $part_signoff report.json]]]]
close $stream
if {![regexp {"figures"\s*:\s*\{[^\}]*?"power_mw"\s*:\s*([-0-9.eE+]+)} $report -> part_mw]
    || ![string is double -strict $part_mw] || $part_mw <= 0} {
  fail "[file join $part_signoff report.json]: no power_mw figure"
}
set part_watts [expr {$part_mw * 1e-3}]

# Sheet and cut resistances of the kit
# setRC.tcl gives kohm per um at the layer's minimum width, and ohms per cut.
set ohms [dict create]
foreach line [read_lines [file join $platform setRC.tcl]] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\w+)\s+-resistance\s+([0-9.eE+-]+)} $line -> name kohms]} {
    set width [expr {[[$tech findLayer $name] getWidth] / double($dbu)}]
    dict set ohms $name [expr {$kohms * 1000 * $width}]
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\w+)\s+-resistance\s+([0-9.eE+-]+)} $line -> name kohms]} {
    dict set ohms $name [expr {$kohms * 1000}]
  }
}

# setRC.tcl stops at M7. M8 and M9 take 0.401 ohm a square, the value that
# sign-off's drop analysis takes, so that this check differs from it only in
# how each partition's current is spread. The extraction rules give 0.338 and
# 0.356 ohm a square (RESOVER at the rule width).
dict set ohms M8 0.401
dict set ohms M9 0.401

# TOP_DROP_OHMS overrides them, for a comparison with other values only
if {[info exists ::env(TOP_DROP_OHMS)]} {
  foreach {name value} $::env(TOP_DROP_OHMS) { dict set ohms $name $value }
}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {![dict exists $ohms $name]} { fail "no resistance for $name in the platform" }
}
dict for {name value} $ohms {
  [$tech findLayer $name] setResistance $value
  puts [format "top_drop: %-3s %.4f ohm%s" $name $value [expr {[[$tech findLayer $name] getType] eq "CUT" ? " per cut" : "/sq"}]]
}

foreach name $rails {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail "no net $name" }
  set_pdnsim_net_voltage -net $name -voltage [expr {[$net getSigType] eq "GROUND" ? 0 : $volts}]
}

# Cell power at sign-off's workload
set scene [sta::cmd_scene]
set insts [dict create]
foreach inst [$block getInsts] { dict set insts [string map {\\ {}} [$inst getName]] $inst }
set power_file [file join $signoff power instances.tsv]
set lines [read_lines $power_file]
if {[lindex $lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "$power_file: unexpected header"
}
set watts [dict create]
set partitions {}
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  if {$line eq ""} { continue }
  lassign [split $line "\t"] name cell - - - total
  if {![dict exists $insts $name] || ![string is double -strict $total]} {
    fail "$power_file:$number: unparsed line or unknown instance: $line"
  }
  set inst [dict get $insts $name]
  if {[[$inst getMaster] getName] ne $cell} { fail "$power_file:$number: $name is not a $cell" }
  if {[dict exists $macro_mw $cell]} { set total [expr {$total + [dict get $macro_mw $cell] * 1e-3}] }
  if {[[$inst getMaster] getName] eq "steq_part"} {
    lappend partitions $inst
    set total [expr {$lumped ? $part_watts : 0.0}]
  }
  dict set watts $name $total
  psm::set_inst_power $inst $scene $total
}
if {[llength $partitions] != 4} { fail "found [llength $partitions] partitions in $power_file, not 4" }

# Bump landings become the rails' only pins
set sources [read_sources $sources_file]
foreach name $rails {
  set net [$block findNet $name]
  if {![dict exists $sources $name]} { fail "$sources_file: no sources for $name" }
  set straps [net_boxes $net M9]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set term [lindex [$net getBTerms] 0]
  if {$term eq ""} { set term [odb::dbBTerm_create $net ${name}_bumps] }
  set pin [odb::dbBPin_create $term]
  foreach point [dict get $sources $name] {
    lassign $point layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set strap [box_at [net_boxes $net $layer] $x $y]
    if {$strap eq ""} { fail "$sources_file: $name source ($point) is off every $layer strap of $name" }
    # A square of the strap's width, centred on the point
    lassign $strap x0 y0 x1 y1
    set half [expr {min($x1 - $x0, $y1 - $y0) / 2}]
    odb::dbBox_create $pin [$tech findLayer $layer] \
      [expr {max($x0, $x - $half)}] [expr {max($y0, $y - $half)}] [expr {min($x1, $x + $half)}] [expr {min($y1, $y + $half)}]
  }
  $pin setPlacementStatus FIRM
  puts "top_drop: $name [llength [dict get $sources $name]] bump landings"
}

# Spread loads at the landings of each partition copy
set loads [dict create]
set off_straps 0
if {!$lumped} {
  set part_sources [read_sources $part_sources_file]

  set mirrored_sources $part_sources
  set master [[lindex $partitions 0] getMaster]
  lassign [$master getOrigin] origin_x origin_y
  if {$origin_x != 0 || $origin_y != 0} { fail "steq_part has an origin off (0, 0)" }

  dict for {term points} $part_sources {
    set mterm [$master findMTerm $term]
    if {$mterm eq "NULL"} { fail "$part_sources_file: steq_part has no pin $term" }
    set pin_layer [lindex [lindex $points 0] 0]
    set pin_boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $pin_layer} {
          lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }

    # One master a pin: a square of the pin strap's width on the pin layer. It is read
    # from a LEF because a master made with dbMaster_create has no cell in the timing
    # network, and the solver then crashes when it looks up the instances' power.
    lassign [lindex $pin_boxes 0] x0 y0 x1 y1
    set size [expr {min($x1 - $x0, $y1 - $y0)}]
    set side [expr {$size / double($dbu)}]
    set lef [file join $out top_drop_load_$term.lef]
    set stream [open $lef w]
    puts $stream "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
    puts $stream "MACRO top_drop_load_$term\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $side BY $side ;"
    puts $stream "  PIN $term\n    DIRECTION INOUT ;\n    USE [$mterm getSigType] ;"
    puts $stream "    PORT\n      LAYER $pin_layer ;\n        RECT 0 0 $side $side ;\n    END\n  END $term"
    puts $stream "END top_drop_load_$term\nEND LIBRARY"
    close $stream
    read_lef -library $lef
    set load_master [$db findMaster top_drop_load_$term]
    if {$load_master eq "NULL"} { fail "$lef: no load master" }

    set point_watts [expr {$part_watts / [llength $points]}]
    foreach partition $partitions {
      set net [[$partition findITerm $term] getNet]
      set above [[$tech findRoutingLayer [expr {[[$tech findLayer $pin_layer] getRoutingLevel] + 1}]] getName]
      set straps [net_boxes $net $above]
      set bbox [$partition getBBox]
      set orient [$partition getOrient]
      set index 0
      set missed 0
      set copy_points $points
      if {$orient ne "R0"} {
        if {![dict exists $mirrored_sources $term] || [llength [dict get $mirrored_sources $term]] != [llength $points]} {
          fail "mirrored sources: not [llength $points] points for $term"
        }
        set copy_points [dict get $mirrored_sources $term]
      }
      foreach point $copy_points {
        lassign $point layer x y
        if {$layer ne $pin_layer} { fail "$part_sources_file: $term points on more than one layer" }
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        if {[box_at $pin_boxes $x $y] eq ""} {
          fail "$part_sources_file: $term point ($point) is off every $layer strap of steq_part's $term"
        }
        switch $orient {
          R0   { set px [expr {[$bbox xMin] + $x}]; set py [expr {[$bbox yMin] + $y}] }
          MY   { set px [expr {[$bbox xMax] - $x}]; set py [expr {[$bbox yMin] + $y}] }
          MX   { set px [expr {[$bbox xMin] + $x}]; set py [expr {[$bbox yMax] - $y}] }
          R180 { set px [expr {[$bbox xMax] - $x}]; set py [expr {[$bbox yMax] - $y}] }
          default { fail "[$partition getName] is placed $orient" }
        }
        if {[box_at $straps $px $py] eq ""} {
          if {$missed == 0} { set first_miss [format "(%.3f, %.3f)" [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] }
          incr missed
        }
        set load [odb::dbInst_create $block $load_master top_drop_[$partition getName]_${term}_$index]
        $load setLocation [expr {$px - $size / 2}] [expr {$py - $size / 2}]
        $load setPlacementStatus FIRM
        [$load findITerm $term] connect $net
        psm::set_inst_power $load $scene $point_watts
        dict set watts [$load getName] $point_watts
        dict set loads [$load getName] "landing $index of [$partition getName] ($term, [$net getName])"
        incr index
      }
      if {$missed > 0} {
        puts "top_drop: [$partition getName] ($orient) $missed of $index $term landings miss the top's $above straps of [$net getName], first at $first_miss um"
        incr off_straps $missed
      }
    }
    puts "top_drop: $term [llength $points] landings a partition, [format %.4f [expr {$point_watts * 1e3}]] mW each"
  }
}

# Static drop per rail
set failed 0
foreach name $rails {
  set net [$block findNet $name]
  set voltage_file [file join $out $name.voltage.csv]
  file delete $voltage_file
  if {[catch {analyze_power_grid -net $name -voltage_file $voltage_file} message]} {
    fail "analyze_power_grid on $name: $message"
  }
  set ground [expr {[$net getSigType] eq "GROUND"}]
  set total 0.0
  foreach iterm [$net getITerms] {
    set inst_name [string map {\\ {}} [[$iterm getInst] getName]]
    if {[dict exists $watts $inst_name]} { set total [expr {$total + [dict get $watts $inst_name]}] }
  }

  set lines [read_lines $voltage_file]
  if {[lindex $lines 0] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    fail "$voltage_file: unexpected header"
  }
  set worst -1.0
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    if {$line eq ""} { continue }
    set fields [split $line ","]
    lassign $fields inst_name - layer x y voltage
    if {[llength $fields] != 6 || ![string is double -strict $voltage]} { fail "$voltage_file:$number: unparsed line: $line" }
    set inst_name [string map {\\ {}} $inst_name]
    # Zero-power partition copies only show the middle of their pins
    if {!$lumped && [dict exists $insts $inst_name] && [[[dict get $insts $inst_name] getMaster] getName] eq "steq_part"} { continue }
    set drop [expr {$ground ? $voltage : $volts - $voltage}]
    if {$drop > $worst} { set worst $drop; set where [list $inst_name $layer $x $y] }
  }
  if {$worst < 0 || $total <= 0} { fail "$name: empty rail" }

  lassign $where inst_name - x y
  set what [expr {[dict exists $loads $inst_name] ? [dict get $loads $inst_name] : $inst_name}]
  set pct [expr {100 * $worst / $volts}]
  set verdict [expr {$pct <= $limit_pct ? "within" : "over"}]
  if {$pct > $limit_pct} { set failed 1 }
  puts [format "TOP DROP %-6s %6.2f mV %5.2f%% (%s %.1f%%) at (%.3f, %.3f) um, %s, current %.1f mA" \
    $name [expr {$worst * 1e3}] $pct $verdict $limit_pct $x $y $what [expr {$total / $volts * 1e3}]]
}

if {$off_straps > 0} {
  fail "$off_straps partition landings of $part_sources_file are off the top's straps"
}
if {$failed} {
  puts "TOP DROP FAIL"
  exit 1
}
puts "TOP DROP PASS"
