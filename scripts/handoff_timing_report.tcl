# Hand-off timing summary of one level in one mode at one corner
# Usage: REPORT_LEVEL=steq_node|steq_part REPORT_MODE=func|shift|mbist REPORT_CORNER=SS|FF
#   REPORT_NETLIST=6_final.v REPORT_SPEF=CORNER.spef REPORT_SDC=effective.sdc
#   [REPORT_PART_LIB=steq_part_ss.lib] REPORT_FILE=out.rpt sta -no_init -exit scripts/handoff_timing_report.tcl

set level $::env(REPORT_LEVEL)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)

# Libraries of the corner
set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [lsort [glob -nocomplain $lib_folder/asap7sc7p5t_*VT_${corner}_nldm_2*.lib*]]
if {[llength $libs] == 0} {
  error "no Liberty files for corner $corner"
}
foreach lib $libs {
  read_liberty $lib
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_folder/$memory.lib
}
if {$level eq "steq_node"} {
  read_liberty $::env(REPORT_PART_LIB)
}

# Netlist and parasitics
read_verilog $::env(REPORT_NETLIST)
link_design $level
read_spef $::env(REPORT_SPEF)

# Constraints of the mode
# Sign-off's effective SDC of the mode and corner is read, the file that is
# handed off. Its input and output delays name the register whose clock
# arrival is nearest the mean, as sign-off found it on the database. Read
# from the mode's own SDC on a netlist, the partitions' and SRAMs' clock pins
# would count into that mean and move the port budgets. The file is in ns.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(REPORT_SDC)
set_cmd_units -time ps -capacitance fF -resistance kohm
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set report [open $::env(REPORT_FILE) w]
puts $report "$level, mode $mode, corner $corner"
puts $report "netlist $::env(REPORT_NETLIST)"
puts $report "parasitics $::env(REPORT_SPEF)"
puts $report "constraints $::env(REPORT_SDC)"
if {$level eq "steq_node"} {
  puts $report "partition view $::env(REPORT_PART_LIB)"
}
puts $report ""
close $report

# Annotation
# Clock-tree dummy loads and tie cells drive no wire, so they show here.
report_parasitic_annotation -report_unannotated > $::env(REPORT_FILE).annotation
set stream [open $::env(REPORT_FILE).annotation]
set annotation [read $stream]
close $stream
file delete $::env(REPORT_FILE).annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "cannot read report_parasitic_annotation"
}
set dummies 0
set unannotated_pins {}
foreach line [split $annotation "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Found *" $pin]} {
    continue
  } elseif {[string match "clkload*" $pin]} {
    incr dummies
  } else {
    lappend unannotated_pins $pin
  }
}

# Worst slack
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
set report [open $::env(REPORT_FILE) a]
puts $report "Worst slack"
puts $report [format "  setup %8.1f ps   total negative %10.1f ps" $setup $setup_tns]
puts $report [format "  hold  %8.1f ps   total negative %10.1f ps" $hold $hold_tns]
puts $report "  unannotated drivers $unannotated, of which $dummies clock-tree dummy loads (clkload)"
puts $report ""
close $report

# Five worst paths each
# report_checks takes its count per path group, so the paths are found over
# all groups and the first five by slack are reported.
foreach {side title} {max "Five worst setup paths" min "Five worst hold paths"} {
  set ends [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack]
  set report [open $::env(REPORT_FILE) a]
  puts $report $title
  close $report
  sta::redirect_file_append_begin $::env(REPORT_FILE)
  sta::report_path_ends [lrange $ends 0 4]
  sta::redirect_file_end
}

# Port budgets as applied
# The delays are written back from the timer, and each row gathers the bits
# of a port that carry the same ones.
write_sdc -no_timestamp -digits 1 $::env(REPORT_FILE).sdc
set stream [open $::env(REPORT_FILE).sdc]
set lines [split [read $stream] "\n"]
close $stream
file delete $::env(REPORT_FILE).sdc
array set budgets {}
set references {}
foreach line $lines {
  if {![regexp {^set_(input|output)_delay\s+(\S+)\s+(.*)$} $line -> direction delay rest]} {
    continue
  }
  if {![regexp {\[get_ports (?:\{([^\}]+)\}|([^\s\]]+))\]\s*$} $rest -> braced bare]} {
    error "cannot read the port of: $line"
  }
  set ports $braced$bare
  set clock -
  if {[regexp {\-clock \[get_clocks (?:\{([^\}]+)\}|([^\s\]]+))\]} $rest -> braced bare]} {
    set clock $braced$bare
  }
  set reference ""
  if {[regexp {\-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\]]+))\]} $rest -> braced bare]} {
    set reference $braced$bare
  }
  set side [expr {[string match "*-min*" $rest] ? "min" : ([string match "*-max*" $rest] ? "max" : "both")}]
  foreach port $ports {
    regsub {\[\d+\]$} $port {} bus
    lappend budgets($direction,$bus,$port) [list $clock $side $delay $reference]
  }
  if {$reference ne ""} {
    dict set references $reference 1
  }
}
set rows {}
foreach key [lsort -dictionary [array names budgets]] {
  lassign [split $key ,] direction bus port
  set values [lsort $budgets($key)]
  set row [list $direction $bus $values]
  if {[dict exists $rows $row]} {
    dict incr rows $row
  } else {
    dict set rows $row 1
  }
}
if {[dict size $rows] == 0} {
  error "no input or output delay in the constraints"
}
set report [open $::env(REPORT_FILE) a]
puts $report "Port budgets as applied (ps)"
puts $report [format "  %-9s %-22s %4s  %-5s %8s %8s  %s" direction port bits clock max min reference]
foreach {row bits} $rows {
  lassign $row direction bus values
  set max -
  set min -
  set clocks {}
  set reference -
  foreach value $values {
    lassign $value clock side delay pin
    lappend clocks $clock
    if {$side in {max both}} { set max $delay }
    if {$side in {min both}} { set min $delay }
    if {$pin ne ""} { set reference $pin }
  }
  puts $report [format "  %-9s %-22s %4d  %-5s %8s %8s  %s" $direction $bus $bits \
    [join [lsort -unique $clocks] ,] $max $min $reference]
}
puts $report ""
puts $report "Reference pins, late arrival of the rising clock (ps)"
foreach pin [dict keys $references] {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  puts $report [format "  %-60s %8.1f" $pin [sta::time_sta_ui [$path arrival]]]
}
puts $report ""
puts $report "Unannotated drivers other than clock-tree dummy loads"
foreach pin $unannotated_pins {
  puts $report "  $pin"
}
puts $report ""
puts $report [format "TIMING %s %s %s setup %.1f ps tns %.1f ps hold %.1f ps tns %.1f ps unannotated %d" \
  $level $mode $corner $setup $setup_tns $hold $hold_tns [llength $unannotated_pins]]
close $report
puts "report of $level $mode $corner in $::env(REPORT_FILE)"
