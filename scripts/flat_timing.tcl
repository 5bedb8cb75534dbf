# ---------------------------------------------------------------------------
# flat_timing.tcl : both levels timed flat in one mode
# ---------------------------------------------------------------------------

# one corner: its libraries and parasitics
# One corner a session. With corners defined (define_corners, read_liberty
# and read_spef -corner), read_spef -path annotated almost none of the
# partitions' nets: a probe on run 37 left 208,436 drivers without
# parasitics, against 116 in a session without corners.
if {[namespace exists ::ord]} {
  foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
# netlists of both levels, linked at the top
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
# The block's parasitics reach its ports, so its hierarchy is kept.
if {[namespace exists ::ord]} {
  link_design -hier $::env(FLAT_TOP)
} else {
  link_design $::env(FLAT_TOP)
}
# parasitics, the block's once for each instance
# The instance names keep the escapes of their brackets, which a Tcl list
# would drop, so they are split on spaces.
read_spef $::env(FLAT_TOP_SPEF)
foreach instance [split $::env(FLAT_INSTANCES) " "] {
  read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}
# drivers left without parasitics, which the check counts against its limit
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "flat_annotation: unread"
} else {
  puts "flat_annotation: unannotated $unannotated partial $partial"
}

# The port budgets count from the mean arrival at the registers, which the
# constraints measure on the built tree and its parasitics.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# slack
puts "flat_slack: setup [format %.1f [worst_slack -max]] hold [format %.1f [worst_slack -min]]"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

# clock arrival at the port registers of both levels
proc clock_arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} { lappend values $arrival }
  }
  return $values
}

proc clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} { lappend pins $pin }
    }
  }
  return $pins
}

# The port registers are the ends of the timed paths from the west ports and
# the starts of those to the east ports. OpenSTA's fan-in and fan-out
# searches crashed on this netlist.
proc path_cells {paths side} {
  set cells [dict create]
  foreach path $paths {
    set pin [get_property $path $side]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} { dict set cells [get_full_name $cell] $cell }
  }
  return [dict values $cells]
}
set count [expr {2 * [llength [get_ports $::env(FLAT_IN_PORTS)]] + 2 * [llength [get_ports $::env(FLAT_OUT_PORTS)]]}]
set west [path_cells [find_timing_paths -from [get_ports $::env(FLAT_IN_PORTS)] -path_delay max \
  -group_path_count $count -endpoint_path_count 1] endpoint]
set east [path_cells [find_timing_paths -to [get_ports $::env(FLAT_OUT_PORTS)] -path_delay max \
  -group_path_count $count -endpoint_path_count 1] startpoint]
set top_registers {}
foreach cell [all_registers -cells -clock $::env(FLAT_CLOCK)] {
  if {![string match $::env(FLAT_BLOCK_PATTERN) [string map {\\ ""} [get_full_name $cell]]]} { lappend top_registers $cell }
}
foreach {group cells} [list block [concat $west $east] top $top_registers] {
  set values [clock_arrivals [clock_pins $cells]]
  if {[llength $values]} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "flat_clock: %s %d registers min %.1f mean %.1f max %.1f" $group [llength $values] \
            [lindex $sorted 0] $mean [lindex $sorted end]]
  } else {
    puts "flat_clock: $group 0 registers"
  }
}
