# Before the clock tree

# Clock wires on M5
# The platform estimates clock wires at 51 ohm/um; M5, which carries the
# tree, has 19.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder gives the SRAMs a tree of their own, clocked well ahead of
# the registers. They are hung on the register tree once it is built.
set ::part_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::part_sram_clocks $pin
    $pin disconnect
  }
}
utl::info FLW 930 "[llength $::part_sram_clocks] SRAM clock pins off the tree"
