# ---------------------------------------------------------------------------
# ports.tcl : buffers at bare ports and test-net trees
# ---------------------------------------------------------------------------

# A port is bare when its net reaches anything but exactly one buffer.
# Unread ports and constant outputs (tie cells, pins under case analysis),
# which never switch, are left out. The
# new buffer goes after the net's driver, the port itself for an input. The
# flow's port buffering leaves out ports that the constraints describe from
# outside, inputs under case analysis (test_mode, scan_en) and the scan
# outputs, which the chains reach only after that step.
proc port_is_buffered {port} {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} { return 1 }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] == 0} { return 1 }
  foreach pin $pins {
    if {[regexp {^TIE} [get_property [get_cells -of_objects $pin] ref_name]]} { return 1 }
    if {[sta::pin_case_logic_value $pin] ne "X"} { return 1 }
  }
  if {[llength $pins] != 1} { return 0 }
  set cell [get_cells -of_objects $pins]
  set master [get_property $cell ref_name]
  return [regexp {^BUFx} $master]
}

proc buffer_bare_ports {cell} {
  set count 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[llength [get_clocks -quiet $name]]} continue
    if {[port_is_buffered $port]} continue
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    set base [string map {[ _ ] _} $name]
    insert_buffer -buffer_cell $cell -net [get_full_name $net] \
      -buffer_name port_buffer_$base -net_name port_net_$base
    incr count
  }
  puts "ports: $count bare ports buffered with $cell"
}

# test_mode reaches only the eight partitions, whose pins lie 108 um apart
# up the column. It gets one buffer beside each pin, each driving the next,
# since a single wire from the port had a slew of 4 to 8 ns.
proc chain_up_column {pin_name cell} {
  set first [lindex [get_pins -hierarchical */$pin_name] 0]
  set net [get_nets -of_objects $first]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set y [[[sta::sta_to_db_pin $pin] getBBox] yMin]
    lappend loads [list $y [get_full_name $pin] [sta::sta_to_db_pin $pin]]
  }
  set loads [lsort -integer -index 0 $loads]
  set count 0
  while {[llength $loads]} {
    set box [[lindex $loads 0 2] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {[$box yMax] + 1000}]]
    set pins [get_pins [lmap load $loads {lindex $load 1}]]
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name ${pin_name}_chain -net_name ${pin_name}_chain
    set loads [lrange $loads 1 end]
    incr count
  }
  puts "ports: $pin_name chained through $count buffers"
}

# The chains run from partition to partition through the strip, and the
# gates in the strip that drive the partitions' scan inputs carried up to
# 115 fF of wire (limit 92). Each takes the largest size of its kind.
proc upsize_drivers {pattern size} {
  set count 0
  foreach load [get_pins -hierarchical $pattern] {
    set net [get_nets -of_objects $load]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regsub {x[0-9p]+(f?_ASAP7)} $master "x$size\\1" larger] || $larger eq $master} continue
    if {![llength [get_lib_cells -quiet */$larger]]} continue
    replace_cell $cell $larger
    incr count
  }
  puts "ports: $count drivers of $pattern sized to x$size"
}
