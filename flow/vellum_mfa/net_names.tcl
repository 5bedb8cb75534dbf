# ---------------------------------------------------------------------------
# net_names.tcl : nets named apart from instances
# ---------------------------------------------------------------------------
# The clock and test-net buffers of the tree stage give their output nets
# their own names, and a net and an instance of one name in one module are
# not legal Verilog: synthesis refused the final netlist of run 26 and the
# simulator warned on it. Each such net takes a suffix before the database
# is written.
proc name_nets_apart {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set suffix 0
    set new ${name}_y
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
      set new ${name}_y[incr suffix]
    }
    $net rename $new
    incr renamed
  }
  puts "net names: $renamed nets named apart from instances"

  # A port's net takes the port's name. Buffered in front of placement, the
  # scan outputs of the top's own chains kept nets of other names, which the
  # netlist writes as assignments to the ports, and sign-off read those as
  # second drivers (run 31).
  # A net that already holds the port's name, left behind with a driver and
  # no load when the scan chains took the port over, is named apart first.
  set ported 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getName] eq [$bterm getName] || [llength [$net getBTerms]] != 1} continue
    set other [$block findNet [$bterm getName]]
    if {$other ne "NULL"} {
      set loads [lmap iterm [$other getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $loads] || [llength [$other getBTerms]]} continue
      set new [$bterm getName]_open
      while {[$block findNet $new] ne "NULL"} { append new _y }
      $other rename $new
    }
    $net rename [$bterm getName]
    incr ported
  }
  puts "net names: $ported port nets named after their ports"
}

# Standalone, on a routed layout: the database, its DEF and its netlist are
# written again with the new names. Wires and cells stay as they are.
if {[info exists ::env(NET_NAMES_DB)]} {
  read_db $::env(NET_NAMES_DB)
  name_nets_apart
  write_db $::env(NET_NAMES_DB).tmp
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  write_def $::env(NET_NAMES_DEF)
  write_verilog $::env(NET_NAMES_NETLIST) -remove_cells [find_physical_only_masters]
  file rename -force $::env(NET_NAMES_DB).tmp $::env(NET_NAMES_DB)
}
