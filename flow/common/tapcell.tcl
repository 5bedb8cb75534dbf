# ---------------------------------------------------------------------------
# tapcell.tcl : endcaps and well taps around the macros
# ---------------------------------------------------------------------------
# Rows are cut at the macro halo, and pieces narrower than MIN_ROW_WIDTH
# are dropped, because such pieces get no tap.

tapcell \
  -distance       $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_HALO) \
  -halo_width_y   $::env(MACRO_HALO) \
  -row_min_width  $::env(MIN_ROW_WIDTH)
