source [file join [file dirname [info script]] settings.tcl]

read_lef $TECH_LEF
foreach lef $SC_LEFS {
  read_lef $lef
}
foreach cell $MACRO_CELLS {
  read_lef $PLATFORM_DIR/lef/$cell.lef
}
read_def $::env(IMAGE_DEF)

# Below about 640 pixels across the viewer leaves the standard cells out.
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 640}]
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
