# Partition views for the node: abstract LEF and one corner's Liberty
# Usage: PART_ODB=db.odb [PART_SPEF=db.spef] VIEWS_CORNER=SS|TT|FF VIEWS_DIR=folder
#   openroad -no_init -exit flow/steq_node/partition_views.tcl
# One corner a session, since with several loaded every view gets the slow
# clock-to-output.

# Libraries of the corner
set corner $::env(VIEWS_CORNER)
set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [lsort [glob $lib_folder/asap7sc7p5t_*VT_${corner}_nldm_2*.lib*]]
if {[llength $libs] == 0} {
  utl::error FLW 941 "no Liberty files for corner $corner"
}
foreach lib $libs {
  read_liberty $lib
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_folder/$memory.lib
}
read_db $::env(PART_ODB)

# Constraints
# The partition's constraints drive every input with a BUFx4, the clock
# included, and write_timing_model would count that driver into every arc. The
# clock port is therefore left undriven in this session.
rename set_driving_cell set_driving_cell_of_all
proc set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ne "clk"} {
      lappend ports $port
    }
  }
  set_driving_cell_of_all {*}[lrange $args 0 end-1] $ports
}
set ::env(SDC_FOLDER) [file normalize flow/sdc]
set routed [info exists ::env(PART_SPEF)]
if {$routed} {
  set ::clock_tree_built 1
}
set ::input_hold_margin 0
read_sdc flow/sdc/steq_part_flow.sdc

# Clock slew at the pin
# With the port undriven, its slew would be zero and every clock-tree arc
# about 4 ps short at FF. The node's partition branch gives each clock pin
# 70 ps at SS, 56 ps at TT and 50 ps at FF (run node_grid).
set clock_slew [dict get {SS 70 TT 56 FF 50} $corner]
set_input_transition $clock_slew [get_ports clk]

# Parasitics
# A routed partition is timed on its extracted parasitics with the built
# tree, so the clock-tree arcs carry its insertion delay. A placed one gets
# estimates and an ideal clock.
if {$routed} {
  read_spef $::env(PART_SPEF)
  set_propagated_clock [all_clocks]
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}

# Views
file mkdir $::env(VIEWS_DIR)
set name steq_part_[string tolower $corner]
set lib_file $::env(VIEWS_DIR)/$name.lib
write_timing_model -library_name $name -cell_name steq_part $lib_file

# Input slew limit
# The model gives each input a single setup and hold value, whatever its
# slew, and behind some inputs the first cells are hold buffers on wires
# inside the partition. Flat timing found slews of 1.1 ns there and a setup
# miss of 75.7 ps behind a pin that the node drove within its own limit (run
# node_signoff_freeze). Every data input therefore gets a limit of 150 ps,
# about half the library's, which the node's repair then keeps.
set stream [open $lib_file]
set lines [split [read $stream] "\n"]
close $stream
set limited {}
set previous {}
set inputs 0
foreach line $lines {
  lappend limited $line
  if {[regexp {^\s*direction : input;} $line] && [regexp {^\s*pin\("([^"]+)"\)} $previous -> pin_name]
      && $pin_name ne "clk"} {
    lappend limited "      max_transition : 150;"
    incr inputs
  }
  set previous $line
}
set stream [open $lib_file w]
puts -nonewline $stream [join $limited "\n"]
close $stream
utl::info FLW 939 "$inputs inputs limited to 150 ps of slew"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/steq_part.lef
}
report_clock_latency -clock clk
utl::info FLW 940 "$corner views of [file tail $::env(PART_ODB)] in $::env(VIEWS_DIR)"
