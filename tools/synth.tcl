# ---------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one partition
# ---------------------------------------------------------------------------
# Settings come from the environment, set by tools/tools.mk.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "synth.tcl: $name is not set"
}

set top        [setting SYNTH_TOP]
set reports    [setting SYNTH_REPORTS]
set netlist    [setting SYNTH_NETLIST]
set stages     [setting SYNTH_STAGES]
set leak_price [setting SYNTH_LEAK_PRICE 0.04]
file mkdir $reports

set_thread_count [setting SYNTH_THREADS 1]

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# The first file sets the time unit, so the cell libraries (ps) come ahead
# of the SRAM views (ns).
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
set_dont_use [setting SYNTH_DONT_USE]

# ---------------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------------
# Registers stay as written (no joining of constant or equal ones), so that
# the RTL sign-off check and the scan chains see every flop of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------------------
# Read and constrain
# ---------------------------------------------------------------------------
read_rtl -top $top {*}[setting SYNTH_FILES]
link_design $top

set sdc_mode func
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# A higher leakage price keeps the fast thresholds to the late paths.
set_layout_estimate -figures [list leak_price $leak_price]

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
synthesize -effort [setting SYNTH_EFFORT medium] -stages $stages

write_netlist $netlist

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
set stream [open $reports/synth_summary.txt w]
puts $stream "cells [llength [get_cells *]]"
puts $stream "wns_ps [worst_slack -max]"
puts $stream "tns_ps [total_negative_slack -max]"
close $stream

report_results
report_cell_usage -flat
report_checks -path_count 20 -format end
report_checks -path_count 5
