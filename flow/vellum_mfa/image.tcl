# ---------------------------------------------------------------------------
# image.tcl : picture of the placed top
# ---------------------------------------------------------------------------
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(VELLUM_DEF)

save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Layers/* false} \
  -display_option {Layers/M1 true} \
  -display_option {Layers/M9 true} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(IMAGE_FILE)
