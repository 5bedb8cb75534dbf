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
check_placement -verbose

estimate_parasitics -placement
stage_summary 4_2_cts
