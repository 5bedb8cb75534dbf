# ---------------------------------------------------------------------------
# image.tcl : picture of a placed DEF
# ---------------------------------------------------------------------------
# Environment: LEFS, DEF_IN, IMAGE_OUT. Runs in OpenROAD without its window,
# where the display controls cannot be set, so the supply wires are taken
# out of this session to let the cells and SRAMs show.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)

foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

save_image -resolution 0.27 $::env(IMAGE_OUT)
