# Before the clock tree

# Clock wires on M5
set_wire_rc -clock -layer M5

# Macro clock pins off the tree
# The tree builder puts macros on a tree of their own and balances it against
# the registers' by delay buffers, which took the top's registers to several
# nanoseconds of latency. The error-store SRAMs are hung on the register tree
# once it is built, and the partitions get a branch of their own.
set ::node_sram_clocks {}
set ::node_part_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set pin [$inst findITerm clk]
  if {[string match fakeram* [$master getName]]} {
    lappend ::node_sram_clocks $pin
  } else {
    lappend ::node_part_clocks $pin
  }
  $pin disconnect
}
utl::info FLW 950 "[llength $::node_sram_clocks] SRAM and [llength $::node_part_clocks] partition clock pins off the tree"
