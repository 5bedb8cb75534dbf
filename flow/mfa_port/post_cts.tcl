# ---------------------------------------------------------------------------
# post_cts.tcl : SRAM clocks back, constraints again, repair
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# SRAM clock pins
foreach entry $::mfa_port_sram_clocks {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  [$inst findITerm clk] connect [$block findNet $net_name]
}
puts "post_cts: [llength $::mfa_port_sram_clocks] SRAM clock pins back on their gates"

# SRAM clock gates
# The tree takes each SRAM's gate for a register of the ungated branch,
# and an ICGx1 into the 25 fF clock pin then clocks the SRAM up to 200 ps
# after its registers, which every SRAM input would have to make up in
# hold buffers. Each gate is therefore fed, through a buffer of its own,
# from the tree net three levels above its leaf, and drives its SRAM
# through a second buffer. The SRAMs then come within about 40 ps of the
# registers around them.
foreach entry $::mfa_port_sram_clocks {
  lassign $entry sram_name gated_name
  set gated_net [$block findNet $gated_name]
  set gate ""
  foreach pin [$gated_net getITerms] {
    if {[$pin isOutputSignal]} {
      set gate [$pin getInst]
    }
  }
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  for {set level 0} {$level < $::env(MFA_PORT_SRAM_GATE_LEVELS)} {incr level} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  $clock_pin disconnect
  $clock_pin connect $net

  # The gate's buffer stands at the tap, so that the long wire to the gate
  # is its own load and not that of the registers on the tapped net.
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  set tap_box [$driver getBBox]
  set tap [list [expr {[$tap_box xMin] / 1000.0}] [expr {[$tap_box yMin] / 1000.0}]]
  insert_buffer -buffer_cell $::env(MFA_PORT_SRAM_GATE_BUFFER) -load_pins [get_pins [$gate getName]/CLK] \
    -location $tap -buffer_name sram_gate_buffer -net_name sram_gate_clock

  set gate_box [$gate getBBox]
  set location [list [expr {[$gate_box xMin] / 1000.0}] [expr {[$gate_box yMin] / 1000.0}]]
  insert_buffer -buffer_cell $::env(MFA_PORT_SRAM_CLOCK_BUFFER) -load_pins [get_pins $sram_name/clk] \
    -location $location -buffer_name sram_clock_buffer -net_name sram_clock
  puts "post_cts: [$gate getName] on [$net getName], $level levels up"
}

# Port delays follow the tree from here on. The flow has dropped its own
# SDC variable by now, so the constraints come under a name of their own.
set ::clock_tree_built 1
source $::env(MFA_PORT_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Output port buffers
# Placement may leave an output's buffer at its driver, far from the pin,
# and the buffer then drives the wire to the pin and the top's load at once
# (scan_out[8]'s buffer stood 145 um from its pin, which the top read at
# 0.35 ns against the limit of 0.32 ns, run 40). Each output buffer more than
# 10 um from its pin is set beside it, and the repair below mends the wire
# that its driver now has.
set core [$block getCoreArea]
set row_height 270
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![regexp {^output\d+$} [$driver getName]]} continue
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [$driver getLocation] dx dy
  if {abs($dx - $px) + abs($dy - $py) <= 10000} continue
  set x [expr {min(max($px, [$core xMin]), [$core xMax] - [[$driver getMaster] getWidth])}]
  set y [expr {min(max($py, [$core yMin]), [$core yMax] - $row_height)}]
  $driver setLocation $x $y
  incr moved
}
puts "post_cts: $moved output buffers set beside their pins"

# Clock buffers beside the SRAMs
# A row that ends at an SRAM's halo has no via between its rails and the
# M5 strap over the halo, so the first strap pitch of the row is fed along
# the thin rails alone. The tree's buffers there drew the partition's worst
# drop (VSS 0.43% at sram_gate_buffer3730 and clkbuf_2_0_0_core_clk beside
# bank 2, limit 0.4%, trial C of run 41). Each clock buffer
# within two strap pitches of a halo's east or west side is moved two pitches
# further out, and the legalization below places it.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set reach [expr {round(2 * $::env(PDN_M5_PITCH) * $dbu)}]
set halos {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set shifted 0
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|sram_gate_buffer|sram_clock_buffer)} [$inst getName]]} continue
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  foreach h $halos {
    lassign $h hx0 hy0 hx1 hy1
    if {[$box yMax] <= $hy0 || [$box yMin] >= $hy1} continue
    if {[$box xMin] >= $hx1 && [$box xMin] < $hx1 + $reach} {
      $inst setLocation [expr {$hx1 + $reach}] [$box yMin]
      incr shifted
      break
    }
    if {[$box xMax] <= $hx0 && [$box xMax] > $hx0 - $reach} {
      $inst setLocation [expr {$hx0 - $reach - $width}] [$box yMin]
      incr shifted
      break
    }
  }
}
puts "post_cts: $shifted clock buffers moved off the row ends beside the SRAMs"

# Scan enable and test mode are held by case analysis, under which the
# timer gives their nets no slew and repair leaves them alone. Sign-off
# times their slew all the same, so their trees are repaired with the case
# analysis lifted, with a margin for the wires that routing adds.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -case_ports -slew_margin 20 -cap_margin 10
source $::env(MFA_PORT_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
