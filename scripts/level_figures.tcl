# Cell figures of one level's database
# Usage: FIGURES_ODB=db.odb openroad -no_init -exit scripts/level_figures.tcl
# Prints FIGURE lines: cells (fill, decap and taps left out), SLVT cells,
# SRAMs and hardened blocks.

read_db $::env(FIGURES_ODB)
set cells 0
set slvt 0
set srams 0
set blocks 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    if {[string match fakeram* $name]} {
      incr srams
    } else {
      incr blocks
    }
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
puts "FIGURE cells $cells"
puts "FIGURE slvt_cells $slvt"
puts "FIGURE srams $srams"
puts "FIGURE blocks $blocks"
