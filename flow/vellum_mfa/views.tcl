# ---------------------------------------------------------------------------
# views.tcl : top-level abstract and timing view of one corner
# ---------------------------------------------------------------------------

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
# Every session reads the OpenRCX extraction of the layout's DEF
# (VIEW_SPEF_IN, flow/common/rcx_spef.tcl), which counts the vias'
# resistance as sign-off's does; the router's own extraction leaves them at
# 0 ohm.
read_spef $::env(VIEW_SPEF_IN)

# The port delays follow the mean clock arrival, measured on these wires.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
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
