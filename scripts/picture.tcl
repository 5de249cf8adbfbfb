foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width 900 $::env(PICTURE)
