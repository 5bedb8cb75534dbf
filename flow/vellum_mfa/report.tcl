# ---------------------------------------------------------------------------
# report.tcl : stage figures and partition clock balance
# ---------------------------------------------------------------------------
# Environment: VELLUM_REPORTS, MFA_PORT_LIB. Times are in ps.

# ---------------------------------------------------------------------------
# Partition insertion delay
# ---------------------------------------------------------------------------
# The partition's view gives the latency from its clock pin to its registers
# as max_clock_tree_path, a scalar or a table over the input slew.
proc partition_insertion {lib_file slew} {
  set text [read [open $lib_file]]
  set scale 1.0
  if {[regexp {time_unit\s*:\s*"1ns"} $text]} { set scale 1000.0 }
  set start [string first "max_clock_tree_path" $text]
  if {$start < 0} { return 0.0 }
  set arc [string range $text $start [expr {$start + 4000}]]
  regexp {cell_rise\s*\([^)]*\)\s*\{(.*?)\}\s*cell_fall} $arc -> table
  set index {}
  if {![regexp {index_1\s*\(\s*"([^"]*)"} $table -> index] &&
      [regexp {cell_rise\s*\(\s*(\w+)\s*\)} $arc -> template]} {
    set pattern {lu_table_template\s*\(\s*NAME\s*\)\s*\x7b[^\x7d]*index_1\s*\(\s*"([^"]*)"}
    regexp [string map [list NAME $template] $pattern] $text -> index
  }
  regexp {values\s*\(\s*"([^"]*)"} $table -> values
  set values [lmap v [split $values ,] { expr {[string trim $v] * $scale} }]
  if {$index eq "" || [llength $values] == 1} { return [lindex $values 0] }
  set index [lmap v [split $index ,] { expr {[string trim $v] * $scale} }]
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    if {$slew <= $x1 || $i == [llength $index] - 1} {
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}

# ---------------------------------------------------------------------------
# Clock balance
# ---------------------------------------------------------------------------
# Arrival at the partitions' registers (clock pin arrival plus insertion)
# against the mean arrival at the top's own registers, at the slow corner.
proc top_clock_arrivals {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock==1"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "mfa_port"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  return $arrivals
}

# Partition name to {pin arrival, slew, insertion, offset from the mean}.
proc partition_clocks {mean} {
  set result [dict create]
  foreach cell [get_cells -hier -filter "ref_name==mfa_port"] {
    set name [get_full_name $cell]
    set pin [get_pins $name/core_clk]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    set inside [partition_insertion $::env(MFA_PORT_LIB) $slew]
    dict set result $name [list $arrival $slew $inside [expr {$arrival + $inside - $mean}]]
  }
  return $result
}

proc clock_balance {stage} {
  set arrivals [top_clock_arrivals]
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]

  set out [open $::env(VELLUM_REPORTS)/$stage.clock.txt w]
  puts $out [format "top registers  %5d  mean %6.1f  min %6.1f  max %6.1f ps" $count $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  set worst 0.0
  set partitions [partition_clocks $mean]
  foreach name [lsort -dictionary [dict keys $partitions]] {
    lassign [dict get $partitions $name] arrival slew inside offset
    if {abs($offset) > abs($worst)} { set worst $offset }
    puts $out [format "%-22s pin %6.1f  slew %5.1f  inside %6.1f  registers %6.1f  offset %+6.1f ps" \
      $name $arrival $slew $inside [expr {$arrival + $inside}] $offset]
  }
  puts $out [format "worst partition offset %+6.1f ps (limit 40)" $worst]
  close $out
  return [list $mean $worst]
}

# A delay buffer goes in front of the clock pin of every partition whose
# registers are early on the top's mean by more than the aim, one per round,
# placed at the pin so that each adds one short stage, and one that such a
# round put in is taken out again where the partition has become late by
# more than the aim. Moving the pin of a late partition up the tree was
# tried and made it later still: the upstream cell then drives the pin's
# wire too.
proc partition_pin {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string map {\\ ""} [$inst getName]] eq $name} {
      return [$inst findITerm core_clk]
    }
  }
  utl::error FLW 974 "clock: no partition $name"
}

proc align_partition_clocks {aim cell rounds {estimate {estimate_parasitics -placement}}} {
  for {set round 0} {$round < $rounds} {incr round} {
    set arrivals [top_clock_arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set changed 0
    dict for {name entry} [partition_clocks $mean] {
      set offset [lindex $entry 3]
      puts [format "clock: round %d, %s %+.1f ps from the mean" $round $name $offset]
      set pin [partition_pin $name]
      set driver [[$pin getNet] getFirstOutput]
      if {$offset < -$aim} {
        set box [$pin getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {[$box yMax] + 1000}]]
        insert_buffer -buffer_cell $cell -load_pins [get_pins $name/core_clk] -location [list $x $y] \
          -buffer_name partition_clock_delay -net_name partition_clock_delay
        incr changed
      } elseif {$offset > $aim && $driver ne "NULL" &&
                [string match partition_clock_delay* [[$driver getInst] getName]]} {
        set buffer [$driver getInst]
        set input [[$buffer findITerm A] getNet]
        set net [$pin getNet]
        $pin disconnect
        $pin connect $input
        odb::dbInst_destroy $buffer
        if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
        incr changed
      }
    }
    if {!$changed} break
    detailed_placement
    uplevel #0 $estimate
  }
}

# ---------------------------------------------------------------------------
# Summary line and paths
# ---------------------------------------------------------------------------
proc stage_summary {stage {overflow -}} {
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set hold [worst_slack -min]
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  lassign [clock_balance $stage] mean offset

  set summary [open $::env(VELLUM_REPORTS)/timing_summary.txt a]
  puts $summary [format "%-18s wns %8.1f  tns %10.1f  hold %7.1f ps  cells %6d  area %8.1f um2  clock %6.1f  partition %+6.1f ps  overflow %s" \
    $stage $wns $tns $hold $cells $area $mean $offset $overflow]
  close $summary

  report_checks -path_delay max -group_path_count 40 -format end > $::env(VELLUM_REPORTS)/$stage.ends.txt
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > $::env(VELLUM_REPORTS)/$stage.worst.txt
  report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > $::env(VELLUM_REPORTS)/$stage.hold.txt
}
