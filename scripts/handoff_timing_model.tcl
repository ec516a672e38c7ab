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
utl::info FLW 943 "$corner views of [file tail $::env(MODEL_ODB)] in $::env(MODEL_DIR)"
