# Partition views for the node: abstract LEF and slow-corner Liberty
# Usage: PART_ODB=placed.odb VIEWS_DIR=folder openroad -no_init -exit flow/steq_node/partition_views.tcl
# One corner a session, since with several loaded every view gets the slow
# clock-to-output.

# Slow corner
set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $lib_folder/asap7sc7p5t_*VT_SS_nldm_2*.lib*]] {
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
read_sdc flow/sdc/steq_part_flow.sdc

# Placement parasitics, ideal clock
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# Views
file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name steq_part_ss -cell_name steq_part $::env(VIEWS_DIR)/steq_part.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/steq_part.lef
utl::info FLW 940 "views of [file tail $::env(PART_ODB)] in $::env(VIEWS_DIR)"
