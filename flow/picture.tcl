source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def [env_or PICTURE_DEF $build/place.def]

# The supply straps and their pins would hide the cells, so they are
# dropped in this session unless the grid itself is to be drawn.
if {![env_or PICTURE_GRID 0]} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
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

# the die is about 210 um wide, so 0.25 um a pixel gives a small picture
save_image -resolution [env_or PICTURE_RESOLUTION 0.25] [env_or PICTURE $build/layout.png]
