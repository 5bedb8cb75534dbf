# ---------------------------------------------------------------------------
# report.tcl : stage figures and partition clock balance
# ---------------------------------------------------------------------------
# Environment: VELLUM_REPORTS, MFA_PORT_LIB, FLOW_TOP. Times are in ps.
source $::env(FLOW_TOP)/port_group.tcl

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

# ---------------------------------------------------------------------------
# Register chains
# ---------------------------------------------------------------------------
# The clock steps below time each change on the estimate that the stage
# holds: placement after the tree, global routes after global routing.
if {![info exists ::clock_estimate]} { set ::clock_estimate {estimate_parasitics -placement} }

# Clock cells are kept from the repair steps, and freed for these.
proc clock_cells_touch {keep} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_(trunk|makeup|tap|chain|trim|gate_delay)_} [$inst getName]]} { $inst setDoNotTouch $keep }
  }
}

# Each tap's delay chain is made longer or shorter, one stage at a time at
# its output, until the tap's registers stand within half a stage of the
# partitions' registers. The stage delay is read off the chain itself.
proc tap_arrivals {} {
  set arrivals [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock==1"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "mfa_port"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} { dict lappend arrivals [tap_of_pin $pin] $arrival }
  }
  dict map {tap values} $arrivals { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }
}

# The chain stages of a tap, in order from the tap driver.
proc chain_stages {tap} {
  set stages {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^clock_chain_${tap}_(\\d+)\$" [$inst getName] -> index]} {
      lappend stages [list $index $inst]
    }
  }
  lmap entry [lsort -integer -index 0 $stages] { lindex $entry 1 }
}

proc chain_output {tap} {
  set last [lindex [chain_stages $tap] end]
  [$last findITerm Y] getNet
}

# Registers are found by walking back from their clock pin to the chain,
# noting the clock gate on the way.
proc clock_source_of_pin {pin} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set gate ""
  for {set step 0} {$step < 16} {incr step} {
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [list "" $gate] }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} { return [list "" $gate] }
    set inst [$driver getInst]
    if {$gate eq "" && [string match ICG* [[$inst getMaster] getName]]} { set gate [$inst getName] }
    if {[regexp {^clock_chain_(\w+)_\d+$} [$inst getName] -> tap]} { return [list $tap $gate] }
  }
  return [list "" $gate]
}

proc tap_of_pin {pin} {
  lindex [clock_source_of_pin $pin] 0
}

# One clock stage in front of a pin, on its own net.
proc clock_stage_before {iterm name {cell ""}} {
  set block [ord::get_db_block]
  if {$cell eq ""} { set cell $::env(CLOCK_CHAIN_CELL) }
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  set box [$iterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  join_group_at $inst
  set net [$iterm getNet]
  set new [odb::dbNet_create $block $name]
  $new setSigType CLOCK
  $iterm disconnect
  $iterm connect $new
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new
  return $inst
}

# ---------------------------------------------------------------------------
# Partition clock pins
# ---------------------------------------------------------------------------
# A tap whose partition pin is later than the others' median by more than
# half a make-up stage loses a make-up stage. Pins then get trim stages in
# front of them, or lose them, until they are within half a stage of the
# median. The trim cell is stronger than the chain's, since a chain cell at
# the pin gave a slew of 144 ps there.
proc align_partition_pins {} {
  set block [ord::get_db_block]
  set arrivals [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {\[(\d+)\\?\]} [$inst getName] -> port
    dict set arrivals $port [get_property [get_pins [string map {\\ ""} [$inst getName]]/core_clk] arrival_max_rise]
  }
  set sorted [lsort -real [dict values $arrivals]]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  set removed 0
  dict for {port arrival} $arrivals {
    set makeups [lsort -dictionary [lmap inst [$block getInsts] {
      expr {[regexp "^clock_makeup_${port}_\\d+\$" [$inst getName]] ? [$inst getName] : [continue]} }]]
    if {![llength $makeups]} continue
    set last [$block findInst [lindex $makeups end]]
    set first [$block findInst [lindex $makeups 0]]
    set step [expr {([get_property [get_pins [$last getName]/Y] arrival_max_rise] -
                     [get_property [get_pins [$first getName]/A] arrival_max_rise]) / [llength $makeups]}]
    if {$arrival - $median > $step / 2} {
      set input [[$last findITerm A] getNet]
      set output [[$last findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $last} continue
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $last
      odb::dbNet_destroy $output
      puts [format "clock: tap %d pin %.1f ps, median %.1f ps, one make-up stage of %.1f ps removed" \
        $port $arrival $median $step]
      incr removed
    }
  }
  if {$removed} { uplevel #0 $::clock_estimate }

  set step $::env(CLOCK_TRIM_PS)
  set ::clock_trims 0
  for {set round 0} {$round < 2} {incr round} {
    set arrivals [dict create]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      dict set arrivals $inst [get_property [get_pins [string map {\\ ""} [$inst getName]]/core_clk] arrival_max_rise]
    }
    set sorted [lsort -real [dict values $arrivals]]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set changed 0
    dict for {inst arrival} $arrivals {
      regexp {\[(\d+)\\?\]} [$inst getName] -> port
      set trims [lsort -dictionary [lmap trim [$block getInsts] {
        expr {[regexp "^clock_trim_${port}_\\d+\$" [$trim getName]] ? [$trim getName] : [continue]} }]]
      if {[llength $trims]} {
        set trim [lindex $trims 0]
        set step [expr {[get_property [get_pins $trim/Y] arrival_max_rise] - [get_property [get_pins $trim/A] arrival_max_rise]}]
      }
      set moves [expr {round(($median - $arrival) / $step)}]
      puts [format "clock: round %d, pin %d at %.1f ps, median %.1f ps, trim stage %.1f ps, %+d" \
        $round $port $arrival $median $step $moves]
      if {$moves > 0} {
        for {set stage 0} {$stage < min($moves, 4)} {incr stage} {
          clock_stage_before [$inst findITerm core_clk] clock_trim_${port}_[incr ::clock_trims] \
            $::env(CLOCK_TRIM_CELL)
          incr changed
        }
      } elseif {$moves < 0 && [llength $trims]} {
        # the trim nearest the pin is taken out
        set pin [$inst findITerm core_clk]
        set driver [[[$pin getNet] getFirstOutput] getInst]
        if {[string match clock_trim_* [$driver getName]]} {
          set input [[$driver findITerm A] getNet]
          set output [$pin getNet]
          $pin disconnect
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $output
          $pin connect $input
          incr changed
        }
      }
    }
    if {!$changed} break
    global_connect
    legalize
    uplevel #0 $::clock_estimate
  }
}

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------
# The leaf trees behind the gates of one tap differ by up to 130 ps, as the
# gates' registers lie close together or spread along the channel. Each
# gate whose registers are early on the tap's median gate, and each ungated
# register that is, gets chain stages in front of its clock pin. Aiming at
# the latest gate instead left the strip's registers 117 ps late with its
# chain at one stage, and leaving the ungated registers early left 370 ps
# of skew in the strip (run 26).
proc balance_clock_gates {} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock==1"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "mfa_port"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    lassign [clock_source_of_pin $pin] tap gate
    if {$tap eq ""} continue
    # an ungated register counts as a group of its own
    if {$gate eq ""} { set gate [list pin [sta::sta_to_db_pin $pin]] }
    dict lappend groups $tap [list $gate $arrival]
  }
  set added 0
  dict for {tap members} $groups {
    set by_gate [dict create]
    foreach member $members { dict lappend by_gate [lindex $member 0] [lindex $member 1] }
    set means [dict map {gate values} $by_gate { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
    # The median is taken over the gates alone where the tap has any: with
    # more ungated registers than gates on the strip's tap, the median fell
    # among the ungated ones, which were then left 100 ps before the gated
    # registers (run 29).
    set gated [lmap {gate mean} $means { expr {[lindex $gate 0] eq "pin" && [llength $gate] == 2 ? [continue] : $mean} }]
    set sorted [lsort -real [expr {[llength $gated] ? $gated : [dict values $means]}]]
    set latest [lindex $sorted [expr {[llength $sorted] / 2}]]
    dict for {gate mean} $means {
      set stages [expr {min(10, round(($latest - $mean) / $::env(CLOCK_STAGE_PS)))}]
      if {[lindex $gate 0] eq "pin" && [llength $gate] == 2} {
        set iterm [lindex $gate 1]
      } else {
        set iterm [[$block findInst $gate] findITerm CLK]
      }
      for {set stage 0} {$stage < $stages} {incr stage} {
        clock_stage_before $iterm clock_gate_delay_${tap}_$added
        incr added
      }
    }
    puts [format "clock: tap %-5s %d gates, median %.1f ps, latest %.1f ps" $tap [expr {[dict size $means] - 1}] \
      $latest [lindex $sorted end]]
  }
  puts "clock: $added stages in front of clock gates"
  if {$added} {
    global_connect
    legalize
    uplevel #0 $::clock_estimate
  }
}

# The clock stages in front of gates and registers, and the cells they
# clock, are held in place through timing repair, which moves cells: it had
# moved registers away from their stages, whose wires then ran 100 um and
# left the registers up to 400 ps late, with a clock slew of 180 ps at TT
# (run 31).
proc hold_clock_stages {status} {
  set block [ord::get_db_block]
  set held 0
  foreach inst [$block getInsts] {
    if {![string match clock_gate_delay_* [$inst getName]]} continue
    set cells [list $inst]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend cells [$iterm getInst] }
    }
    foreach cell $cells {
      if {[$cell getPlacementStatus] in {PLACED LOCKED}} {
        $cell setPlacementStatus $status
        incr held
      }
    }
  }
  puts "clock: $held clock stages and their cells set $status"
}

proc tune_register_chains {rounds} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_CHAIN_CELL)]
  set step 25.0
  for {set round 0} {$round < $rounds} {incr round} {
    set arrivals [dict values [partition_clocks 0.0]]
    set target [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { expr {[lindex $entry 0] + [lindex $entry 2]} }]] / [llength $arrivals]}]
    set changed 0
    set means [tap_arrivals]
    set taps [dict create]
    foreach inst [$block getInsts] {
      if {[regexp {^clock_chain_(\w+)_\d+$} [$inst getName] -> tap]} { dict set taps $tap 1 }
    }
    foreach tap [lsort -dictionary [dict keys $taps]] {
      set stages [chain_stages $tap]
      if {[llength $stages] > 1} {
        set first [get_property [get_pins [[lindex $stages 0] getName]/Y] arrival_max_rise]
        set second [get_property [get_pins [[lindex $stages 1] getName]/Y] arrival_max_rise]
        set step [expr {$second - $first}]
      }
      # a stage that legalization moved away reads as a long one
      set step [expr {max(0.6, min(1.4, $step / $::env(CLOCK_STAGE_PS))) * $::env(CLOCK_STAGE_PS)}]
      if {![dict exists $means $tap]} continue
      set arrival [dict get $means $tap]
      # Moves are damped and at most four a round: a tap with few sinks
      # swung from 793 to 991 to 696 ps in three rounds of full moves (run 31).
      set moves [expr {round(($target - $arrival) / $step * 0.7)}]
      set moves [expr {max(-4, min(4, $moves))}]
      puts [format "clock: round %d, tap %-5s registers %6.1f ps, partitions %6.1f ps, stage %4.1f ps, %+d stages" \
        $round $tap $arrival $target $step $moves]
      for {set move 0} {$move < abs($moves)} {incr move} {
        set stages [chain_stages $tap]
        set last [lindex $stages end]
        set output [[$last findITerm Y] getNet]
        if {$moves > 0} {
          set index [expr {[regsub {.*_} [$last getName] {}] + 1}]
          set name clock_chain_${tap}_$index
          set inst [odb::dbInst_create $block $master $name]
          lassign [$last getLocation] x y
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          join_group_at $inst
          # a chain cut back in this session leaves its output on a net
          # named after the stage that now ends it
          set net_name $name
          while {[$block findNet $net_name] ne "NULL"} { append net_name _n }
          set net [odb::dbNet_create $block $net_name]
          $net setSigType CLOCK
          [$last findITerm Y] disconnect
          [$last findITerm Y] connect $net
          [$inst findITerm A] connect $net
          [$inst findITerm Y] connect $output
        } elseif {[llength $stages] > 1} {
          set input [[$last findITerm A] getNet]
          foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $last} continue
            $iterm disconnect
            $iterm connect $input
          }
          odb::dbInst_destroy $last
          odb::dbNet_destroy $output
        }
        incr changed
      }
    }
    if {!$changed} break
    global_connect
    legalize
    uplevel #0 $::clock_estimate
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
