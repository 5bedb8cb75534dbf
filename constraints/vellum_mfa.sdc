# ---------------------------------------------------------------------------
# vellum_mfa.sdc : top-level constraints for every mode
# ---------------------------------------------------------------------------
# Units are ps and fF. The mode comes from SIGNOFF_MODE, or from the Tcl
# variable sdc_mode, and is func when neither is set.

if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {![info exists sdc_mode]} {
  set sdc_mode func
}
if {$sdc_mode ni {func shift capture}} {
  error "vellum_mfa.sdc: unknown mode $sdc_mode"
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
if {$sdc_mode eq "func"} {
  set core_period 888.9
} else {
  set core_period 10000.0
}
set apb_period 10000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pclk     -period $apb_period  [get_ports pclk]

foreach clock {core_clk pclk} {
  set_clock_uncertainty -setup 27 [get_clocks $clock]
  set_clock_uncertainty -hold   8 [get_clocks $clock]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
switch $sdc_mode {
  func {
    # Operation: test control is held inactive by the tester.
    set_case_analysis 0 [get_ports test_mode]
    # Operation: flops take their functional data input.
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Scan shift: test mode is held as the tester holds it. Only the
    # partitions' test_mode pins take it.
    set_case_analysis 1 [get_ports test_mode]
    # Scan shift: every scan flop takes its scan input, and scan enable
    # holds every clock gate open.
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    # Scan capture: test mode is held as the tester holds it. Only the
    # partitions' test_mode pins take it.
    set_case_analysis 1 [get_ports test_mode]
    # Scan capture: flops take their functional data input, and the clock
    # gates follow their functional enables.
    set_case_analysis 0 [get_ports scan_en]
  }
}

# ---------------------------------------------------------------------------
# Constant partition outputs
# ---------------------------------------------------------------------------
# The three low bits of each lane's slot number are the lane's place in its
# group of eight, ANDed with the payload flag, so the bits that are 0 in that
# place are tied low inside the partition. Its timing model gives them no
# arc, and they are held at 0 here so that their ports are not left as
# unclocked endpoints.
set slot_bits 7
set tied_slot_bits {}
for {set lane 0} {$lane < 16} {incr lane} {
  for {set bit 0} {$bit < 3} {incr bit} {
    if {!((($lane % 8) >> $bit) & 1)} { lappend tied_slot_bits [expr {$slot_bits * $lane + $bit}] }
  }
}
foreach partition [get_cells -hierarchical -filter "ref_name == mfa_port"] {
  foreach bit $tied_slot_bits {
    set_case_analysis 0 [get_pins [format {%s/tdm_slot[%d]} [get_full_name $partition] $bit]]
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

# ---------------------------------------------------------------------------
# Core clock ports
# ---------------------------------------------------------------------------
# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival pclk]
set core_half    [expr {0.5 * $core_period}]
set apb_half     [expr {0.5 * $apb_period}]

set line_inputs  [get_ports {line_data[*] line_valid[*] line_sof[*]}]
set sys_inputs   [get_ports {sys_fp sys_mfp}]
set tdm_outputs  [get_ports {tdm_*}]

if {$sdc_mode eq "func"} {
  set line_max 400
  set sys_max  480
  set tdm_max  450
} else {
  set line_max $core_half
  set sys_max  $core_half
  set tdm_max  $core_half
}

# line side, west edge
set_input_delay {*}$core_outside -max $line_max $line_inputs
set_input_delay {*}$core_outside -min 0 $line_inputs

# system frame and multiframe references, south edge
set_input_delay {*}$core_outside -max $sys_max $sys_inputs
set_input_delay {*}$core_outside -min 0 $sys_inputs

# slot switch side, east edge
set_output_delay {*}$core_outside -max $tdm_max $tdm_outputs
set_output_delay {*}$core_outside -min 0 $tdm_outputs

# interrupt
set_output_delay {*}$core_outside -max $core_half [get_ports irq]
set_output_delay {*}$core_outside -min 0 [get_ports irq]

# test access: the last chain shifts on pclk, the others on core_clk
set apb_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_chains {}
for {set chain 0} {$chain < $apb_chain} {incr chain} { lappend core_chains $chain }
set core_scan_in  [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_out [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set apb_scan_in   [get_ports [format {scan_in[%d]} $apb_chain]]
set apb_scan_out  [get_ports [format {scan_out[%d]} $apb_chain]]
set test_inputs   [get_ports {test_mode scan_en}]

set_input_delay {*}$core_outside -max $core_half $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_input_delay {*}$core_outside -max $core_half $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_half $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# ---------------------------------------------------------------------------
# APB clock ports
# ---------------------------------------------------------------------------
if {$sdc_mode eq "func"} {
  set apb_max 4000
} else {
  set apb_max $apb_half
}

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay {*}$apb_outside -max $apb_max $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_max $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

set_input_delay {*}$apb_outside -max $apb_half $apb_scan_in
set_input_delay {*}$apb_outside -min 0 $apb_scan_in
set_output_delay {*}$apb_outside -max $apb_half $apb_scan_out
set_output_delay {*}$apb_outside -min 0 $apb_scan_out

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
set core_reset [get_ports core_rst_n]
set apb_reset  [get_ports presetn]

# The reset ports are bounded by set_max_delay below, which ignores clock
# latency, so their input delays count from the clock edge itself. From the
# mean arrival they would carry the whole insertion delay of the tree.
set_input_delay -clock core_clk -max $core_half $core_reset
set_input_delay -clock core_clk -min 0 $core_reset
set_input_delay -clock pclk -max $apb_half $apb_reset
set_input_delay -clock pclk -min 0 $apb_reset

# Both resets assert asynchronously into two-stage reset synchronizers, whose
# second stage absorbs a release near the clock edge. The wire to the first
# stage is bounded to one period of its clock and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from $core_reset
set_false_path -hold -from $core_reset
set_max_delay $apb_period -ignore_clock_latency -from $apb_reset
set_false_path -hold -from $apb_reset

# ---------------------------------------------------------------------------
# Clock crossings
# ---------------------------------------------------------------------------
# Between pclk and core_clk every path is a request or acknowledge into a
# two-stage synchronizer, or held data that is read only after the handshake
# has passed such a synchronizer. Each direction is bounded to one core
# period, so the held data settles before the synchronized request is seen,
# and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
