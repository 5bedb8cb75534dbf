# ---------------------------------------------------------------------------
# views.tcl : abstract and timing view of one corner
# ---------------------------------------------------------------------------

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
if {$::env(VIEW_CLOCKED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $::env(VIEW_RC)

# parasitics
# A database with signal wires is timed on the OpenRCX extraction of its DEF
# (VIEW_SPEF_IN, flow/common/rcx_spef.tcl), which counts the vias'
# resistance as sign-off's does; the router's own extraction leaves them at
# 0 ohm. Before the tree, clocks stay ideal and the wires are estimated from
# placement.
if {$::env(VIEW_ROUTED)} {
  read_spef $::env(VIEW_SPEF_IN)
} else {
  estimate_parasitics -placement
}
if {$::env(VIEW_CLOCKED)} {
  set_propagated_clock [all_clocks]
}

# The model carries the tree's insertion delay, not a source latency.
set_clock_latency -source 0 [all_clocks]

puts "views: [[ord::get_db_block] getName] corner $::env(VIEW_CORNER) from $::env(VIEW_DB)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# timing model
if {[info exists ::env(VIEW_LIB_OUT)]} {
  write_timing_model -library_name mfa_port_$::env(VIEW_CORNER) $::env(VIEW_LIB_OUT)
}

# abstract
if {[info exists ::env(VIEW_LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF_OUT)
}

# netlist
if {[info exists ::env(VIEW_NETLIST_OUT)]} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VIEW_NETLIST_OUT)
}
