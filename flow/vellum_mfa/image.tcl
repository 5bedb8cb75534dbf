# ---------------------------------------------------------------------------
# image.tcl : picture of the placed or routed top
# ---------------------------------------------------------------------------
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(VELLUM_DEF)

# layers shown, and whether signal and clock wires are drawn
set options [list -display_option {Layers/* false}]
foreach layer $::env(IMAGE_LAYERS) {
  lappend options -display_option [list Layers/$layer true]
}
foreach kind {Signal Clock} {
  lappend options -display_option [list Nets/$kind $::env(IMAGE_WIRES)]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
