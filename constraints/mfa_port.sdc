# ---------------------------------------------------------------------------
# mfa_port.sdc : line-port partition constraints for every mode
# ---------------------------------------------------------------------------
# Units are ps and fF. The mode comes from SIGNOFF_MODE, or from the Tcl
# variable sdc_mode, and is func when neither is set.

if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {![info exists sdc_mode]} {
  set sdc_mode func
}
if {$sdc_mode ni {func shift capture}} {
  error "mfa_port.sdc: unknown mode $sdc_mode"
}

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
if {$sdc_mode eq "func"} {
  set core_period 888.9
} else {
  set core_period 10000.0
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
switch $sdc_mode {
  func {
    # Operation: scan and test control are held inactive by the tester.
    set_case_analysis 0 [get_ports test_mode]
    # Operation: flops take their functional data input.
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Scan shift: test mode is held as the tester holds it. No cell of
    # this partition reads it.
    set_case_analysis 1 [get_ports test_mode]
    # Scan shift: every scan flop takes its scan input, and scan enable
    # holds every clock gate open.
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    # Scan capture: test mode is held as the tester holds it. No cell of
    # this partition reads it.
    set_case_analysis 1 [get_ports test_mode]
    # Scan capture: flops take their functional data input, and the clock
    # gates follow their functional enables.
    set_case_analysis 0 [get_ports scan_en]
  }
}

# ---------------------------------------------------------------------------
# Drive, load and derates
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so their own delays carry 10% each way.
foreach sram {fakeram_256x128 fakeram7_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$sram]
}

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------
# Port delays count from the mean clock arrival at the partition registers.
# Every -min of -40 ps, and the 40 ps added to the east budget, is the skew
# that the top clock tree may leave between its own registers and those of
# this partition.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set line_inputs   [get_ports {line_data[*] line_valid line_sof}]
set east_outputs  [get_ports {tdm_*}]
set north_inputs  [get_ports {sys_* cfg_req cfg_write cfg_addr[*] cfg_wdata[*] port_en mbist_start core_rst_n}]
set north_outputs [get_ports {cfg_rdata[*] cfg_ack alm_summary mbist_done mbist_fail}]
set test_inputs   [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs  [get_ports {scan_out[*]}]

# Budgets in ps. In the test modes the tester clock runs at 100 MHz, and
# every port has half its period, as at the top.
set half_period [expr {0.5 * $core_period}]
if {$sdc_mode eq "func"} {
  set line_budget   520
  set east_budget   540
  set north_in      350
  set north_out     400
} else {
  set line_budget   $half_period
  set east_budget   $half_period
  set north_in      $half_period
  set north_out     $half_period
}

# line side, west edge
# line_valid reaches both the shortest and the longest line paths through
# one net, so hold buffers cannot widen its window. The maximum is set
# beyond what the top delivers instead, and the top spends the setup won on
# a later partition clock, which gives the line inputs' hold.
set_input_delay {*}$outside -max $line_budget $line_inputs
set_input_delay {*}$outside -min -40 $line_inputs

# slot switch side, east edge
set_output_delay {*}$outside -max $east_budget $east_outputs
set_output_delay {*}$outside -min -40 $east_outputs

# system timing, configuration, enable, MBIST and reset, north edge
# These come from the top's last distribution register, in the channel
# beside the partition, so they have less than the line inputs.
set_input_delay {*}$outside -max $north_in $north_inputs
set_input_delay {*}$outside -min -40 $north_inputs

set_output_delay {*}$outside -max $north_out $north_outputs
set_output_delay {*}$outside -min -40 $north_outputs

# test access, north edge
set_input_delay {*}$outside -max $half_period $test_inputs
set_input_delay {*}$outside -min -40 $test_inputs

set_output_delay {*}$outside -max $half_period $test_outputs
set_output_delay {*}$outside -min -40 $test_outputs
