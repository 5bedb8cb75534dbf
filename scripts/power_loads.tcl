# ---------------------------------------------------------------------------
# power_loads.tcl : power of one level for each activity file
# ---------------------------------------------------------------------------

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# activity files
# Every file annotates the same pins, so each report sees only its own file.
set runs [open $::env(POWER_RUNS)]
while {[gets $runs line] >= 0} {
  lassign $line label saif
  read_saif -scope $::env(POWER_SCOPE) $saif
  puts "power_run: $label"
  report_power -digits 6
  puts "power_run_end: $label"
}
close $runs
