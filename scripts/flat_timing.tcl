# Flat timing of the node with its four partitions, one mode and corner
# Usage: FLAT_MODE=func FLAT_CORNER=SS FLAT_NODE=node_out FLAT_PART=part_out sta -no_init -exit scripts/flat_timing.tcl
# FLAT_NODE and FLAT_PART are the sign-off output folders of the two levels.

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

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

# Netlists
# The partition's netlist defines steq_part, so the node links it as a
# module and not as the abstract.
read_verilog $::env(FLAT_PART)/layout/final.v
read_verilog $::env(FLAT_NODE)/layout/final.v
link_design steq_node

# Parasitics
# Every partition copy gets the partition's own extraction.
read_spef $::env(FLAT_NODE)/parasitics/$corner.spef
foreach copy {u_part0 u_part1 u_part2 u_part3} {
  read_spef -path $copy $::env(FLAT_PART)/parasitics/$corner.spef
}
report_parasitic_annotation

# Constraints of the mode as the node's sign-off resolved them
# The port budgets count from the register nearest the mean clock arrival.
# Read from the project's SDC here, that register would be chosen among the
# partitions' registers too (56,632 of them), about 30 ps earlier than the
# node's own reference, which leaves the blocks' registers out (run
# node_closure4: -0.9 ps of hold on psum_in_data[5] from that alone). The
# node's sign-off writes its constraints with every reference resolved, in
# ns and fF.
set effective $::env(FLAT_NODE)/timing/$mode/$corner/effective.sdc
if {![file exists $effective]} {
  error "no constraints of the node's sign-off at $effective"
}
set_cmd_units -time ns -capacitance fF
read_sdc $effective
set_cmd_units -time ps -capacitance fF
set_propagated_clock [all_clocks]

# Checks
check_setup -verbose
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -violators
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "FLAT %s %s setup %.1f ps tns %.1f ps hold %.1f ps tns %.1f ps" $mode $corner \
  $setup [total_negative_slack -max] $hold [total_negative_slack -min]]
