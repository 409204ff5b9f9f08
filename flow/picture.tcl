source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def [env_or PICTURE_DEF $build/place.def]

# the die is about 210 um wide, so 0.25 um a pixel gives a small picture
set options [env_or PICTURE_OPTION {}]
if {$options eq ""} {
  save_image -resolution [env_or PICTURE_RESOLUTION 0.25] [env_or PICTURE $build/layout.png]
} else {
  save_image -resolution [env_or PICTURE_RESOLUTION 0.25] -display_option $options \
    [env_or PICTURE $build/layout.png]
}
