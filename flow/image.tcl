# Picture of a level at a stage, without the power grid
# One pixel stands for 1.5 um, up to 1400 pixels across. IMAGE_STAGE names the
# database (4_place by default).
source flow/load.tcl
set stage 4_place
if {[info exists ::env(IMAGE_STAGE)]} {
  set stage $::env(IMAGE_STAGE)
}
# The picture is named after the stage, or IMAGE_NAME.
set name [regsub {^[0-9]+_} $stage {}]
if {[info exists ::env(IMAGE_NAME)]} {
  set name $::env(IMAGE_NAME)
}
read_db $build/$stage.odb
set die [[ord::get_db_block] getDieArea]
set width [expr {min(1400, round([$die dx] / 1500.0))}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  runs/${design}_$name.png
