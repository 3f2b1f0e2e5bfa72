# Picture of a routed level's clock wiring over its cells
# Only the clock nets' wires are drawn, on every layer, with the cells and
# macros beneath them.
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock true} \
  -display_option {{Misc/Detailed view} true} \
  $::env(IMAGE_FILE)
