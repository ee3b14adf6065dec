foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The supply mesh would hide everything under it.
save_image -width 560 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
