# ---------------------------------------------------------------------------
# views.tcl : top-level abstract and timing view of one corner
# ---------------------------------------------------------------------------

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
# Extraction refuses a route that has shorts. A SPEF is then not written, and
# the timing views rest on wires estimated from the placement, as the log
# says.
if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
  puts "views: not extracted ($message), wires estimated from the placement"
  if {[info exists ::env(VIEW_SPEF)]} {
    utl::error FLW 980 "views: no SPEF, since the routed top cannot be extracted"
  }
  estimate_parasitics -placement
} elseif {[info exists ::env(VIEW_SPEF)]} {
  write_spef $::env(VIEW_SPEF)
}
set_propagated_clock [all_clocks]

# The model carries the tree's insertion delay, not a source latency.
set_clock_latency -source 0 [all_clocks]

puts "views: [[ord::get_db_block] getName] corner $::env(VIEW_CORNER) from $::env(VIEW_DB)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# timing model
if {[info exists ::env(VIEW_LIB_OUT)]} {
  write_timing_model -library_name vellum_mfa_$::env(VIEW_CORNER) $::env(VIEW_LIB_OUT)
}

# abstract and netlist
if {[info exists ::env(VIEW_LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF_OUT)
}
if {[info exists ::env(VIEW_NETLIST_OUT)]} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VIEW_NETLIST_OUT)
}
