source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def [env_or PICTURE_DEF $build/place.def]

# The dense straps from M1 to M6 would hide the cells. They are dropped in
# this session only, and the straps from M7 up stay in the picture.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] < 7} {
        odb::dbSBox_destroy $box
      }
    }
  }
}

# the die is about 210 um wide, so 0.25 um a pixel gives a small picture
save_image -resolution [env_or PICTURE_RESOLUTION 0.25] [env_or PICTURE $build/layout.png]
