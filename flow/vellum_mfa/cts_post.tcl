# ---------------------------------------------------------------------------
# cts_post.tcl : partition clock alignment and timing repair
# ---------------------------------------------------------------------------
# Port delays count from the mean arrival at the registers once the tree is
# built, so the SDC is read again before the repair.
source $::env(FLOW_TOP)/report.tcl
source $::env(FLOW_TOP)/port_group.tcl

set ::clock_tree_built 1
read_sdc $::env(VELLUM_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_summary 4_1_tree

# ---------------------------------------------------------------------------
# Partition pins, clock gates and register chains
# ---------------------------------------------------------------------------
align_partition_pins
balance_clock_gates
tune_register_chains 3

set clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clock_(trunk|makeup|tap|chain|trim|gate_delay)_} [$inst getName]]} { lappend clock_cells [$inst getName] }
}
set_dont_touch [get_cells $clock_cells]

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
# Setup only: hold is repaired once, on the extracted route. Repaired here
# on the placement's estimates, hold put 900 buffers on the line inputs,
# which then missed setup at SS by up to 98 ps (run 31).
hold_clock_stages LOCKED
repair_timing_helper -setup
join_port_columns
legalize
hold_clock_stages PLACED

# ---------------------------------------------------------------------------
# Port buffers and test nets
# ---------------------------------------------------------------------------
source $::env(FLOW_TOP)/ports.tcl
buffer_bare_ports $::env(PORT_BUFFER_CELL)
build_test_tree scan_en [um_to_dbu $::env(SCAN_ENABLE_SPINE_X)] 40 24 BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R
build_test_tree test_mode [um_to_dbu $::env(TEST_MODE_SPINE_X)] 40 24 BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R
global_connect

# The scan runs are traced with the test ports at their shift values.
set test_ports [get_ports {test_mode scan_en}]
set_case_analysis 1 $test_ports
# Only the chains' inputs and outputs: the pattern scan_* also took in the
# partitions' scan enable pins and put repeaters into the enable's tree
# (run 29).
repeat_long_nets [scan_run_nets {g_port*.u_port/scan_in* g_port*.u_port/scan_out*}] $::env(PORT_BUFFER_CELL)
upsize_drivers */scan_in* 6
set_case_analysis 0 $test_ports
join_port_columns
legalize
check_placement -verbose

estimate_parasitics -placement
stage_summary 4_2_cts
