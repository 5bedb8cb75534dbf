# ---------------------------------------------------------------------------
# ports.tcl : buffers at bare ports and test-net trees
# ---------------------------------------------------------------------------
source $::env(FLOW_COMMON)/floorplan_util.tcl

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

# The chains of each partition start and end at the south pins, so their
# scan inputs and outputs run the height of the column, up to 870 um, and
# reached the partitions with a slew of up to 1.15 ns (limit 0.30). Each net
# on such a run gets a buffer in every channel that it crosses. The
# nets are found from the partition's scan pins through the gates and
# buffers up to the port or register at the far end, with the test ports
# held at their shift values, so that the scan enable input of each gate is
# constant and not followed.
proc channel_centres {} {
  set centres {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend centres [expr {[[$inst getBBox] yMax] + [um_to_dbu $::env(TOP_CHANNEL)] / 2}]
    }
  }
  return [lsort -integer $centres]
}

proc pin_centre {pin} {
  if {[catch {sta::sta_to_db_pin $pin} term]} {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[$term getInst] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_run_nets {pattern} {
  set nets [dict create]
  foreach start [get_pins -hierarchical $pattern] {
    set toward [expr {[get_property $start direction] eq "input" ? "output" : "input"}]
    set pins [list $start]
    for {set step 0} {$step < 6 && [llength $pins]} {incr step} {
      set next {}
      foreach pin $pins {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        dict set nets [get_full_name $net] $net
        foreach far [get_pins -quiet -of_objects $net -filter "direction==$toward"] {
          set cell [get_cells -of_objects $far]
          if {[get_property $cell is_hierarchical] || [llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]]} continue
          if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} continue
          set other [expr {$toward eq "output" ? "input" : "output"}]
          foreach pin_of_cell [get_pins -of_objects $cell -filter "direction==$other"] {
            if {[sta::pin_case_logic_value $pin_of_cell] eq "X"} { lappend next $pin_of_cell }
          }
        }
      }
      set pins $next
    }
  }
  return [dict values $nets]
}

proc repeat_long_nets {nets cell} {
  set centres [channel_centres]
  set count 0
  foreach net $nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      set driver [get_ports -quiet -of_objects $net -filter "direction==input"]
    }
    if {[llength $driver] != 1} continue
    lassign [pin_centre $driver] driver_x driver_y
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      lassign [pin_centre $load] load_x load_y
      set stops {}
      foreach centre $centres {
        if {$centre > min($driver_y, $load_y) && $centre < max($driver_y, $load_y)} { lappend stops $centre }
      }
      set stops [lsort -integer -command [list apply {{y a b} {expr {abs($a - $y) - abs($b - $y)}}} $load_y] $stops]
      set name [string map {[ _ ] _ / _ . _ \\ _} [get_full_name $load]]
      foreach stop $stops {
        set buffer [insert_buffer -buffer_cell $cell -load_pins [list $load] \
          -location [list [dbu_to_um $load_x] [dbu_to_um $stop]] -buffer_name repeat_$name -net_name repeat_$name]
        if {[catch {get_full_name $buffer} buffer_name]} { set buffer_name [$buffer getName] }
        set load [get_pins $buffer_name/A]
        incr count
      }
    }
  }
  puts "ports: $count repeaters on [llength $nets] scan nets"
}
