# ---------------------------------------------------------------------------
# grt_post.tcl : clock taps tuned again on global routes
# ---------------------------------------------------------------------------
# The taps were tuned on wires estimated from the placement. On global
# routes the trunk up the column came out 40 to 80 ps faster and the leaf
# trees slower, which left partitions up to 102 ps early on the top's mean
# (run 26), so pins and chains are set again here.
source $::env(FLOW_TOP)/report.tcl
estimate_parasitics -global_routing
stage_summary 5_0_grt

proc refresh_global_routes {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
set ::clock_estimate refresh_global_routes

clock_cells_touch 0
global_route -start_incremental
align_partition_pins
tune_register_chains 2
global_route -end_incremental
clock_cells_touch 1

estimate_parasitics -global_routing
stage_summary 5_1_grt
