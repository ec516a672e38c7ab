# Small picture of a placed database, without the supply straps
# Usage: PICTURE_ODB=placed.odb PICTURE_PNG=picture.png openroad -no_init -exit scripts/placement_picture.tcl
# The straps are removed in this session alone, because the headless viewer
# can't hide a layer and they would cover the cells.

read_db $::env(PICTURE_ODB)
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
