# Pictures of the placed top from its DEF
# The cells are drawn at any size, since at the width of the picture a row
# is under a pixel tall.
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(IMAGE_FILE)
