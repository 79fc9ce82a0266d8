read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef] {
  read_lef $lef
}
if {[info exists ::env(PICTURE_MACRO_LEFS)]} {
  foreach lef $::env(PICTURE_MACRO_LEFS) {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# A routed tile drawn wider than about 640 pixels makes a PNG of over 300 kB.
# The top's M8 and M9 mesh would cover the tiles and its signal wires, so it is left out there.
set options {}
if {[info exists ::env(PICTURE_HIDE_SUPPLY)]} {
  set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
}
save_image -width 640 {*}$options $::env(PICTURE_FILE)
