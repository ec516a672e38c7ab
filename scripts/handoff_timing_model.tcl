# Node views for hand-off: one corner's Liberty, and the abstract LEF at SS
# Usage: MODEL_ODB=6_final.odb MODEL_SPEF=SS.spef MODEL_CORNER=SS|FF MODEL_PART_LIB=steq_part_ss.lib
#   MODEL_DIR=folder openroad -no_init -exit scripts/handoff_timing_model.tcl
# One corner a session, since with several loaded every view gets the slow
# clock-to-output.

# Libraries of the corner
set corner $::env(MODEL_CORNER)
set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [lsort [glob -nocomplain $lib_folder/asap7sc7p5t_*VT_${corner}_nldm_2*.lib*]]
if {[llength $libs] == 0} {
  utl::error FLW 942 "no Liberty files for corner $corner"
}
foreach lib $libs {
  read_liberty $lib
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_folder/$memory.lib
}
read_liberty $::env(MODEL_PART_LIB)
read_db $::env(MODEL_ODB)

# Constraints
# As for the partition's views, the clock ports stay undriven, because
# write_timing_model would count their BUFx4 into every arc.
rename set_driving_cell set_driving_cell_of_all
proc set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni {clk tck}} {
      lappend ports $port
    }
  }
  set_driving_cell_of_all {*}[lrange $args 0 end-1] $ports
}
set ::env(SDC_FOLDER) [file normalize flow/sdc]
set ::clock_tree_built 1
read_spef $::env(MODEL_SPEF)
set ::input_hold_margin 0
read_sdc flow/sdc/steq_node_flow.sdc
# The flow's uncertainties on the partitions' clock pins are margins of the
# node's own repair against the partition views; the clock's own stand here.
unset_clock_uncertainty -setup -hold [get_pins u_part*/clk]
set_propagated_clock [all_clocks]

# Views
file mkdir $::env(MODEL_DIR)
set name steq_node_[string tolower $corner]
write_timing_model -library_name $name -cell_name steq_node $::env(MODEL_DIR)/$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(MODEL_DIR)/steq_node.lef
}
report_clock_latency -clock clk

# Clock-tree arcs
# write_timing_model picks the earliest and latest clock pin by full latency
# but writes only the network delay of each, so a partition's own tree went
# missing from the maximum at SS. We put the full latency from the report
# with internal latency in their place, with the derates removed as the
# model removes them.
unset_timing_derate
set lib_file $::env(MODEL_DIR)/$name.lib
set stream [open $lib_file]
set lines [split [read -nonewline $stream] "\n"]
close $stream

set clock_pins {}
set pin ""
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line] && $pin ni $clock_pins} {
    lappend clock_pins $pin
  }
}
if {$clock_pins eq {}} {
  utl::error FLW 903 "$lib_file has no clock-tree arcs"
}

# Latencies by clock pin
foreach pin $clock_pins {
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $pin} {
        lappend clocks [get_name $clock]
      }
    }
  }
  if {[llength $clocks] != 1} {
    utl::error FLW 904 "clock pin $pin has [llength $clocks] clocks ($clocks), not one"
  }
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -digits 5 -clock [lindex $clocks 0]
  set report [sta::redirect_string_end]

  set edges ""
  foreach line [split $report "\n"] {
    if {[regexp {^\s*$|^Clock \S+$|^\s*min\s+max$|^-+$} $line]} {
      continue
    }
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      set edges "$from $to"
    } elseif {[regexp {^\s*(\S+)\s+(\S+)\s+source latency$} $line -> early late]} {
      # write_timing_model drops the clocks' source insertion, so any here
      # would make the report disagree with the model.
      if {$early != 0 || $late != 0} {
        utl::error FLW 905 "clock $pin has a source latency ($early, $late)"
      }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
      if {$edges eq ""} {
        utl::error FLW 906 "latency of clock $pin outside an edge block: $line"
      }
      set latency($pin,$edges,min) $early
      set latency($pin,$edges,max) $late
      set edges ""
    } elseif {![regexp {network latency \S+$|internal clock latency$|skew$} $line]} {
      utl::error FLW 907 "unparsed line in the latency report of clock $pin: $line"
    }
  }
}

# Rewritten arcs
set edges_of_table {
  positive_unate,cell_rise {rise rise}
  positive_unate,cell_fall {fall fall}
  negative_unate,cell_rise {fall rise}
  negative_unate,cell_fall {rise fall}
}
set pin ""
set sense ""
set type ""
set table ""
set depth 0
set timing_depth ""
set rewritten {}
set count 0
foreach line $lines {
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$timing_depth ne "" && $depth < $timing_depth} {
    set sense ""
    set type ""
    set timing_depth ""
  }
  if {[regexp {^\s*timing\(\)} $line]} {
    set timing_depth $depth
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {timing_sense\s*:\s*(\w+)} $line -> sense
  regexp {timing_type\s*:\s*(\w+)} $line -> type
  regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table
  if {[regexp {^(min|max)_clock_tree_path$} $type -> bound] && [string match *values(* $line]} {
    if {![regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent old] || ![string is double -strict $old]} {
      utl::error FLW 916 "$pin $type $table is not a scalar: [string trim $line]"
    }
    if {![dict exists $edges_of_table $sense,$table]} {
      utl::error FLW 908 "$pin $type has a $table table with sense '$sense'"
    }
    set edges [dict get $edges_of_table $sense,$table]
    if {![info exists latency($pin,$edges,$bound)]} {
      utl::error FLW 909 "no '[join $edges { -> }]' latency of clock $pin for its $sense $type $table"
    }
    set new $latency($pin,$edges,$bound)
    utl::info FLW 917 "$pin $sense $type $table $old -> $new"
    set line "${indent}values(\"$new\");"
    incr count
  }
  lappend rewritten $line
}
if {$count == 0} {
  utl::error FLW 918 "no clock-tree values rewritten in $lib_file"
}
set stream [open $lib_file.new w]
puts $stream [join $rewritten "\n"]
close $stream
file rename -force $lib_file.new $lib_file
utl::info FLW 943 "$corner views of [file tail $::env(MODEL_ODB)] in $::env(MODEL_DIR)"
