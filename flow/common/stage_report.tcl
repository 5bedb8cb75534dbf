# ---------------------------------------------------------------------------
# stage_report.tcl : timing of a saved stage, optional DEF export
# ---------------------------------------------------------------------------
# Environment: RESULTS_DIR, STAGE, SDC_FILE, LIB_FILES, PLATFORM_DIR,
# REPORTS; DEF_OUT and NETLIST_OUT to export the stage as well.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set stage $::env(STAGE)
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} { incr cells }
}

set summary [open $::env(REPORTS)/timing_summary.txt a]
puts $summary [format "%-26s wns %8.1f ps  tns %10.1f ps  hold %7.1f ps  instances %d" \
  $stage $wns $tns $hold $cells]
close $summary

report_checks -path_delay max -group_path_count 30 -format end \
  > $::env(REPORTS)/$stage.ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS)/$stage.worst.txt

if {[info exists ::env(DEF_OUT)]} {
  write_def $::env(DEF_OUT)
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
}
