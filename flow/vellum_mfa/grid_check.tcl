# ---------------------------------------------------------------------------
# grid_check.tcl : supply connection check after the grid
# ---------------------------------------------------------------------------
# Every partition pin, tap and rail must reach the mesh. The top has no
# supply pins, since the bumps feed it, so terminals are not required.

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals \
    -error_file $::env(REPORTS_DIR)/grid_$net.rpt
  puts "grid: $net connected"
}
