# ---------------------------------------------------------------------------
# stage_report.tcl : timing of a saved stage, optional DEF export
# ---------------------------------------------------------------------------
# Environment: RESULTS_DIR, STAGE, SDC_FILE, LIB_FILES, PLATFORM_DIR,
# REPORTS; DEF_OUT and NETLIST_OUT to export the stage as well.
# Optional: FAST_LIB_FILES (hold at a fast corner), CLOCKED=1 behind the
# clock tree, PARASITICS (placement, global_routing or extracted) and
# RC_FILE in place of the platform's wire values.

# libraries
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# constraints
set clocked [expr {[info exists ::env(CLOCKED)] && $::env(CLOCKED)}]
if {$clocked} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$clocked} {
  set_propagated_clock [all_clocks]
}

# parasitics
if {[info exists ::env(RC_FILE)]} {
  source $::env(RC_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set parasitics placement
if {[info exists ::env(PARASITICS)]} {
  set parasitics $::env(PARASITICS)
}
switch $parasitics {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted      { extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules }
  default        { error "stage_report.tcl: unknown parasitics $parasitics" }
}

# summary
set stage $::env(STAGE)
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [$master isBlock]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
}

set summary [open $::env(REPORTS)/timing_summary.txt a]
puts $summary [format "%-26s wns %8.1f ps  tns %10.1f ps  hold %7.1f ps  cells %d  area %.1f um2" \
  $stage $wns $tns $hold $cells $area]
close $summary

# paths
report_checks -path_delay max -group_path_count 30 -format end \
  > $::env(REPORTS)/$stage.ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS)/$stage.worst.txt
if {$clocked} {
  report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > $::env(REPORTS)/$stage.hold.txt
  report_clock_skew -digits 1 > $::env(REPORTS)/$stage.skew.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(REPORTS)/$stage.electrical.txt
}

# export
if {[info exists ::env(DEF_OUT)]} {
  write_def $::env(DEF_OUT)
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
}
