# ---------------------------------------------------------------------------
# cts_post.tcl : partition clock alignment and timing repair
# ---------------------------------------------------------------------------
# Port delays count from the mean arrival at the registers once the tree is
# built, so the SDC is read again before the repair.
source $::env(FLOW_TOP)/report.tcl

set ::clock_tree_built 1
read_sdc $::env(VELLUM_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_summary 4_1_tree

# ---------------------------------------------------------------------------
# Partition clock pins
# ---------------------------------------------------------------------------
# The tree builder balances the partitions by their insertion delay only
# loosely, 60 ps early to 290 ps late from run to run.
align_partition_clocks $::env(PARTITION_CLOCK_AIM) $::env(PARTITION_CLOCK_DELAY_CELL) 6

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
repair_timing_helper
detailed_placement

# ---------------------------------------------------------------------------
# Port buffers and test nets
# ---------------------------------------------------------------------------
# test_mode and scan_en are constant under case analysis in every mode, so
# no repair sees their nets. The analysis is lifted while they alone are
# mended: a whole repair_design with it lifted cost 260 to 980 ps of setup
# in two trial runs, before and after the timing repair.
source $::env(FLOW_TOP)/ports.tcl
set test_ports [get_ports {test_mode scan_en}]
unset_case_analysis $test_ports
buffer_bare_ports $::env(PORT_BUFFER_CELL)
chain_up_column test_mode $::env(PORT_BUFFER_CELL)
set_case_analysis 1 $test_ports
repeat_long_nets [scan_run_nets {g_port*.u_port/scan_*}] $::env(PORT_BUFFER_CELL)
upsize_drivers */scan_in* 6
set_case_analysis 0 $test_ports
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_summary 4_2_cts
