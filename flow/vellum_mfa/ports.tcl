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
  set tops {}
  set bottoms {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend tops [[$inst getBBox] yMax]
      lappend bottoms [[$inst getBBox] yMin]
    }
  }
  set tops [lsort -integer $tops]
  set bottoms [lsort -integer $bottoms]
  set channel [expr {[lindex $bottoms 1] - [lindex $tops 0]}]
  lmap top $tops { expr {$top + $channel / 2} }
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

# ---------------------------------------------------------------------------
# Test-net trees
# ---------------------------------------------------------------------------
# scan_en and test_mode are constant under case analysis in every mode, so
# no repair step sees their nets, and they get a tree of their own. A spine
# climbs the column with one buffer in the strip and in each channel. Each
# spine buffer drives its region's loads through one leaf buffer for every
# stretch of the region, or directly where the region has only a few.
proc test_buffer {name master x y input} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set w [$site getWidth]
  set h [$site getHeight]
  set inst [odb::dbInst_create $block $master $name]
  set x [um_to_dbu $x]
  set y [um_to_dbu $y]
  $inst setLocation [expr {[$core xMin] + round(($x - [$core xMin]) / double($w)) * $w}] \
    [expr {[$core yMin] + round(($y - [$core yMin]) / double($h)) * $h}]
  $inst setPlacementStatus PLACED
  join_group_at $inst
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  [$inst findITerm Y] connect $output
  return $output
}

# Loads behind buffers that an earlier step put on the net count as the
# net's own; those buffers are removed. So are the loads behind a pair of
# inverters: synthesis gave the strip's clock gates their test enable
# through an inverter pair that placement put in channel 3, and its repair
# buffers then ran 350 um down the side column to the strip (run 29).
proc test_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUFx} $master] && ![[$inst getMaster] isBlock]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[test_loads $output]
        foreach load [$output getITerms] { if {![$load isOutputSignal]} { $load disconnect } }
        odb::dbNet_destroy $output
      }
      $iterm disconnect
      odb::dbInst_destroy $inst
      continue
    }
    if {[regexp {^INVx} $master]} {
      set pair [inverter_pair_loads $inst]
      if {[llength $pair]} {
        $iterm disconnect
        odb::dbInst_destroy $inst
        lappend loads {*}$pair
        continue
      }
    }
    lappend loads $iterm
  }
  return $loads
}

# The loads behind an inverter whose every load, through buffers, is a
# second inverter; empty, with the inverter left as it was, otherwise.
proc inverter_pair_loads {first} {
  set output [[$first findITerm Y] getNet]
  if {$output eq "NULL"} { return {} }
  set inner [test_loads $output]
  set pair 1
  foreach iterm $inner {
    if {![regexp {^INVx} [[[$iterm getInst] getMaster] getName]]} { set pair 0 }
  }
  if {!$pair || ![llength $inner]} {
    foreach iterm $inner { if {[$iterm getNet] eq "NULL"} { $iterm connect $output } }
    return {}
  }
  set loads {}
  foreach iterm $inner {
    set second [$iterm getInst]
    set second_output [[$second findITerm Y] getNet]
    if {$second_output ne "NULL"} {
      lappend loads {*}[test_loads $second_output]
      foreach load [$second_output getITerms] { if {![$load isOutputSignal]} { $load disconnect } }
      odb::dbNet_destroy $second_output
    }
    $iterm disconnect
    odb::dbInst_destroy $second
  }
  foreach load [$output getITerms] { if {![$load isOutputSignal]} { $load disconnect } }
  odb::dbNet_destroy $output
  return $loads
}

proc build_test_tree {port spine_x stretch fanout spine_cell leaf_cell} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set db [ord::get_db]
  set spine_master [$db findMaster $spine_cell]
  set leaf_master [$db findMaster $leaf_cell]
  set net [[$block findBTerm $port] getNet]
  set loads [test_loads $net]
  set centres [channel_centres]
  set first_y [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMin] : [continue]} }]]

  # loads by region: -1 for the strip, else the channel nearest above
  set regions [dict create]
  foreach iterm $loads {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set region -1
    if {$y >= $first_y} {
      set best 0
      for {set k 0} {$k < [llength $centres]} {incr k} {
        if {abs([lindex $centres $k] - $y) < abs([lindex $centres $best] - $y)} { set best $k }
      }
      set region $best
    }
    dict lappend regions $region [list $x $y $iterm]
  }

  set strip_y [expr {([$core yMin] + $first_y) / 2}]
  set input $net
  set leaves 0
  set branches 0
  set name [string map {[ _ ] _} $port]
  for {set region -1} {$region < [llength $centres]} {incr region} {
    set y [expr {$region < 0 ? $strip_y : [lindex $centres $region]}]
    set input [test_buffer ${name}_spine_[expr {$region + 1}] $spine_master [dbu_to_um $spine_x] [dbu_to_um $y] $input]
    if {![dict exists $regions $region]} continue
    set members [lsort -integer -index 0 [dict get $regions $region]]
    if {[llength $members] <= $fanout / 4} {
      foreach member $members { [lindex $member 2] connect $input }
      continue
    }
    # stretches of at most the given width and fanout, west to east
    set groups {}
    set group {}
    set start [lindex $members 0 0]
    foreach member [concat $members [list {}]] {
      if {$member ne {} && [llength $group] < $fanout && [lindex $member 0] - $start <= [um_to_dbu $stretch]} {
        lappend group $member
        continue
      }
      lappend groups $group
      if {$member eq {}} break
      set group [list $member]
      set start [lindex $member 0]
    }
    # A spine buffer drives at most a few leaves, and branch buffers of the
    # spine's size share out the rest: the strip's spine buffer drove 13
    # leaves over the die's width, and their inputs saw 0.44 ns (run 29).
    set per_branch 4
    set branch_inputs {}
    if {[llength $groups] > $per_branch} {
      for {set first 0} {$first < [llength $groups]} {incr first $per_branch} {
        set share [lrange $groups $first [expr {$first + $per_branch - 1}]]
        set items [concat {*}$share]
        set sum_x 0
        set sum_y 0
        foreach item $items { incr sum_x [lindex $item 0]; incr sum_y [lindex $item 1] }
        set branch [test_buffer ${name}_branch_$branches $spine_master [dbu_to_um [expr {$sum_x / [llength $items]}]] \
          [dbu_to_um [expr {$sum_y / [llength $items]}]] $input]
        incr branches
        foreach member $share { lappend branch_inputs $branch }
      }
    } else {
      foreach member $groups { lappend branch_inputs $input }
    }
    foreach group $groups source $branch_inputs {
      set sum_x 0
      set sum_y 0
      foreach item $group { incr sum_x [lindex $item 0]; incr sum_y [lindex $item 1] }
      set leaf [test_buffer ${name}_leaf_$leaves $leaf_master [dbu_to_um [expr {$sum_x / [llength $group]}]] \
        [dbu_to_um [expr {$sum_y / [llength $group]}]] $source]
      foreach item $group { [lindex $item 2] connect $leaf }
      incr leaves
    }
  }
  puts "ports: $port tree of [expr {[llength $centres] + 1}] spine, $branches branch and $leaves leaf buffers for [llength $loads] loads"
}
