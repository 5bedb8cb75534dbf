# ---------------------------------------------------------------------------
# pre_cts.tcl : SRAM clock pins off the tree builder
# ---------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which clocks the SRAMs
# well before the registers that they talk to. Their clock pins are taken
# off here and put back by post_cts.tcl, on the gate's output as before,
# so each SRAM follows the register tree that clocks its gate.

set ::mfa_port_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  lappend ::mfa_port_sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "pre_cts: [llength $::mfa_port_sram_clocks] SRAM clock pins taken off the tree"
