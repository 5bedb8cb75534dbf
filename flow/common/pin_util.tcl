# ---------------------------------------------------------------------------
# pin_util.tcl : port queries and pin placement constraints
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_util.tcl]

# Port bit names matching the glob patterns, in which brackets stand for
# themselves. Bus bits come in ascending index order.
proc ports_by_index {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
        if {![regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
          set base $name
          set index -1
        }
        lappend names [list $base $index $name]
        break
      }
    }
  }
  if {![llength $names]} { utl::error FLW 930 "pins: no port matches $patterns" }
  set names [lsort -dictionary -index 0 [lsort -integer -index 1 $names]]
  lmap entry $names { lindex $entry 2 }
}

# Every port of the design but those listed.
proc ports_except {names} {
  set skip [dict create]
  foreach name $names { dict set skip $name 1 }
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![dict exists $skip $name]} { lappend found $name }
  }
  lsort -dictionary $found
}

# The longest stretch of the left or right core edge that no macro touches,
# as "from-to" in um along the edge.
proc free_stretch {edge} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set taken {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {($edge eq "left" && [$box xMin] <= [$core xMin]) ||
        ($edge eq "right" && [$box xMax] >= [$core xMax])} {
      lappend taken [list [$box yMin] [$box yMax]]
    }
  }
  set best {0 0}
  set y [$core yMin]
  foreach span [concat [lsort -integer -index 0 $taken] [list [list [$core yMax] [$core yMax]]]] {
    lassign $span start end
    if {$start - $y > [lindex $best 1] - [lindex $best 0]} { set best [list $y $start] }
    set y [expr {max($y, $end)}]
  }
  format "%.2f-%.2f" [dbu_to_um [lindex $best 0]] [dbu_to_um [lindex $best 1]]
}

proc pin_edge {edge names {stretch *}} {
  set_io_pin_constraint -pin_names $names -region $edge:$stretch
  puts "pins: [llength $names] on the $edge edge, at $stretch"
}

proc pin_group {names} {
  set_io_pin_constraint -pin_names $names -group -order
}
