foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE)
