# ---------------------------------------------------------------------------
# model_timing.tcl : slack at block pins, on a model or flat
# ---------------------------------------------------------------------------

# libraries, netlists and parasitics of one corner
foreach lib $::env(MODEL_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(MODEL_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(MODEL_TOP)

# parasitics, one file a line, after the instance it belongs to or '-'
# The instance names keep the escapes of their brackets, which a Tcl list
# would drop, so lines are split at their first space.
foreach line [split [string trim $::env(MODEL_SPEFS)] "\n"] {
  set space [string first " " $line]
  set instance [string range $line 0 [expr {$space - 1}]]
  set spef [string range $line [expr {$space + 1}] end]
  if {$instance eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}
set instances [split [string trim $::env(MODEL_INSTANCES)] " "]

set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# Clock reconvergence pessimism removal is off. With it on, the slack that
# the timer keeps at a pin is not that of the worst path through it: at the
# partitions' output pins it read up to 13.4 ps more than the worst path's
# own slack, on the model side at one port and on the netlist side at
# another, so the check saw differences of +15.4 and -14.0 ps where the
# worst paths differ by +2.0 and -0.6 ps. A path through a block pin shares
# the same clock path up to the top's tree on both sides, so both lose the
# same removal; with it off, the slack at each pin probed equals the worst
# path's, and the differences equal the worst paths' with it on (probe on
# the layout of commit c8fa379, 42 pin readings at FF).
set ::sta_crpr_enabled 0
puts "model_crpr: [expr {$::sta_crpr_enabled ? {on} : {off}}]"

# The register that the constraints' port delays count from, for each
# clock. The helper picks the one nearest the mean arrival of the registers
# that the session sees, which at the top are the top's own on the model
# side and every partition's too on the netlist side; the netlist side is
# then given the model side's register, so that both time one set of port
# delays.
if {[info exists ::env(MODEL_REFERENCES)] && $::env(MODEL_REFERENCES) && [llength [info commands at_mean_arrival]]} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[catch {at_mean_arrival $name} words]} {
      puts "model_reference: $name error"
      continue
    }
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      puts "model_reference: $name -"
    } else {
      puts "model_reference: $name [get_full_name [lindex $words [expr {$at + 1}]]]"
    }
  }
}
puts "model_slack: setup [format %.1f [worst_slack -max]] hold [format %.1f [worst_slack -min]]"

# slack through a pin
# A pin of a netlist block has no timing node of its own. The paths through
# it are those through the leaf pins that its net reaches on the far side:
# the loads inside for an input, those outside for an output.
proc leaf_loads {net skip} {
  set loads {}
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {$pin eq $skip} continue
    if {[$pin is_top_level_port]} {
      if {[$pin is_driver]} continue
      lappend loads $pin
    } elseif {[$pin is_hierarchical]} {
      set inner [[$pin term] net]
      if {$inner ne "NULL"} { lappend loads {*}[leaf_loads $inner $pin] }
    } elseif {[$pin is_load]} {
      lappend loads $pin
    }
  }
  $pins finish
  return $loads
}

proc through {pin} {
  if {[$pin is_top_level_port] || ![$pin is_hierarchical]} {
    return [list $pin]
  }
  if {[get_property $pin direction] eq "input"} {
    set net [[$pin term] net]
  } else {
    set net [$pin net]
  }
  if {$net eq "NULL"} { return {} }
  return [leaf_loads $net $pin]
}

proc worst {pins side} {
  set found INF
  foreach pin $pins {
    set value [get_property $pin slack_$side]
    if {$value eq "INF" || abs($value) > 1e20} continue
    if {$found eq "INF" || $value < $found} { set found $value }
  }
  return $found
}

proc report_pin {label direction loads} {
  puts "model_pin: $label $direction [worst $loads max] [worst $loads min] [llength $loads]"
}

proc others {net skip} {
  set count 0
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    if {[$pins next] ne $skip} { incr count }
  }
  $pins finish
  return $count
}

# block pins, or the design's own ports
if {[llength $instances]} {
  foreach instance $instances {
    set cell [get_cells $instance]
    set label [string map {\\ ""} [get_full_name $cell]]
    foreach pin [get_pins -of_objects $cell] {
      report_pin "$label [get_name $pin]" [get_property $pin direction] [through $pin]
    }
  }
} else {
  # A port that reaches no cell has no path, and its slack is left out.
  # The net of a port lies inside the design, behind the port's term.
  foreach port [get_ports *] {
    set pin [sta::find_pin [get_full_name $port]]
    set net NULL
    if {[$pin term] ne "NULL"} { set net [[$pin term] net] }
    set loads {}
    if {$net ne "NULL" && [others $net $pin]} { set loads [list $port] }
    report_pin "top [get_full_name $port]" [get_property $port direction] $loads
  }
}
puts "model_done"
