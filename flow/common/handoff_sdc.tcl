# ---------------------------------------------------------------------------
# handoff_sdc.tcl : constraints of one mode and corner, resolved
# ---------------------------------------------------------------------------

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
if {$::env(HANDOFF_SPEF) ne ""} {
  read_spef $::env(HANDOFF_SPEF)
} else {
  estimate_parasitics -placement
}

# The committed constraints take their mode from SIGNOFF_MODE, and measure
# the mean arrival once the tree is built.
set ::clock_tree_built $::env(HANDOFF_CLOCKED)
read_sdc $::env(HANDOFF_SDC)

foreach clock $::env(HANDOFF_CLOCKS) {
  puts [format "handoff_mean: %s %.3f" $clock [mean_clock_arrival $clock]]
}

# ports with their directions, for the bus names of the written file
set ports [open $::env(HANDOFF_PORTS) w]
foreach port [get_ports *] {
  puts $ports "[get_property $port direction] [get_full_name $port]"
}
close $ports

write_sdc -digits 3 $::env(HANDOFF_RAW)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
