foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros without the supply grid, which would cover them
save_image -width 480 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
