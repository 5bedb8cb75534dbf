# ---------------------------------------------------------------------------
# eco_fixes.tcl : targeted edits of the repair round on the routed top
# ---------------------------------------------------------------------------
# Sourced by eco.tcl. Each edit answers one class of sign-off miss that the
# stock timing repair leaves on the routed top (runs 34 and 35):
#   upsize_slew_drivers     slew over the limit on the configuration router's
#                           broadcast nets (73 pins at SS), which no step
#                           after the tree repairs;
#   clone_far_inverters     clock gate enables in the feeds and relays, and
#                           register loops in the strip, whose path runs out
#                           to a shared inverter and back (12 buffers on port
#                           5's feed);
#   trim_hold_buffers       hold buffers that the round's own hold repair
#                           put on the scan inputs' paths into the strip's
#                           first scan flops, which then kept 65 to 79 ps of
#                           hold slack at FF while setup missed at SS;
#   vt_upgrade_paths        gates and buffers of the slower flavours left on
#                           paths that stay short, such as the MBIST done
#                           flags' way from the relays to the strip.
# The edits that serve setup pick their paths with the data nets derated
# as eco.tcl says, so as to read them near sign-off's figures.
# Every edit is counted in the log (lines 'eco:'). Nets whose wires an edit
# makes wrong are collected in ::eco_reroute, so that the round routes them
# again with the nets of new and moved cells.

set ::eco_reroute [dict create]
set ::eco_repeater_cell BUFx8_ASAP7_75t_SL
set ::eco_repeater_reach 10.0
set ::eco_data_net_derate 1.35
set ::eco_slew_bound 290

proc eco_note_net {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::eco_reroute [$net getName] 1 }
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc eco_is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc eco_is_inverter {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}

# A pin by its full name, as the timer writes it.
proc eco_iterm {name} {
  set slash [string last / $name]
  if {$slash < 1} { return NULL }
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { return NULL }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

# ---------------------------------------------------------------------------
# Drive strengths
# ---------------------------------------------------------------------------
# Cells of one function and threshold flavour differ only in the drive
# number of their name (BUFx2 to BUFx24, SDFHx1 to SDFHx4). Fractional
# drives are the kit's restricted cells and are left out.
proc eco_families {} {
  if {[info exists ::eco_family]} return
  set ::eco_family [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![regexp {^([A-Z0-9]+?)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base drive f vt]} continue
      dict lappend ::eco_family "$base $vt" [list $drive $master]
    }
  }
}

proc eco_next_size {master} {
  eco_families
  if {![regexp {^([A-Z0-9]+?)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base drive f vt]} { return NULL }
  set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
  set best NULL
  set best_drive 0
  foreach entry [dict get $::eco_family "$base $vt"] {
    lassign $entry other_drive other
    if {$other_drive <= $drive} continue
    if {[lsort [lmap mterm [$other getMTerms] { $mterm getName }]] ne $pins} continue
    if {[sta::find_liberty_cell [$other getName]] eq "NULL"} continue
    if {$best eq "NULL" || $other_drive < $best_drive} {
      set best $other
      set best_drive $other_drive
    }
  }
  return $best
}

# ---------------------------------------------------------------------------
# Slew
# ---------------------------------------------------------------------------
# Pins over the libraries' slew limit (320 ps, which sign-off applies), or
# over a lower bound, read on the extracted wires at every corner. A bound
# is set on the design for the reading and then lifted to 100 ns, so that
# the libraries' limits bind again; left on the design, it would put a limit
# on the ports and the partitions' pins too. The bound stands under the limit
# since the nets of the sized cells are routed again after the reading: on
# run 35's first route, 2 pins were read over the limit here and sign-off
# read 6.
proc eco_slew_violators {{bound_ps {}}} {
  set file $::env(VELLUM_REPORTS)/eco_slew.txt
  if {$bound_ps ne ""} { set_max_transition $bound_ps [current_design] }
  report_check_types -max_slew -violators > $file
  if {$bound_ps ne ""} { set_max_transition 100000 [current_design] }
  set pins {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $channel
  return [lsort -unique $pins]
}

# The driver of every net with a pin over the bound takes the next drive of
# its family, for some rounds; a driver that is a clock cell or already the
# largest is counted and left.
proc upsize_slew_drivers {rounds} {
  set block [ord::get_db_block]
  set upsized 0
  for {set round 0} {$round < $rounds} {incr round} {
    set pins [eco_slew_violators $::eco_slew_bound]
    puts "eco: slew round $round, [llength $pins] pins over $::eco_slew_bound ps"
    if {![llength $pins]} break
    set drivers [dict create]
    set over_nets [dict create]
    set stuck 0
    foreach name $pins {
      set iterm [eco_iterm $name]
      if {$iterm eq "NULL"} { incr stuck; continue }
      set net [$iterm getNet]
      if {$net eq "NULL"} { incr stuck; continue }
      set driver [expr {[$iterm isOutputSignal] ? $iterm : [eco_driver $net]}]
      if {$driver eq "NULL"} { incr stuck; continue }
      dict set drivers [[$driver getInst] getName] [$driver getInst]
      dict lappend over_nets [[$driver getInst] getName] [$net getName]
    }
    set changed 0
    dict for {name inst} $drivers {
      if {[$inst isDoNotTouch] && ![regexp {^(input|output)\d+$} $name]} { incr stuck; continue }
      set bigger [expr {[[$inst getMaster] getType] eq "CORE" ? [eco_next_size [$inst getMaster]] : "NULL"}]
      if {$bigger ne "NULL"} {
        # A port buffer of the south edge keeps dont_touch, which holds it
        # beside its pin, and is freed only for its new size: the database
        # refuses to resize it otherwise (ODB-0368 on a scan input's buffer,
        # trial on the placement of commit b0d53b4 with its repair cells
        # kept in the strip).
        set held [$inst isDoNotTouch]
        if {$held} { $inst setDoNotTouch 0 }
        $inst swapMaster $bigger
        if {$held} { $inst setDoNotTouch 1 }
        incr changed
      } elseif {[eco_repeat_nets $inst [lsort -unique [dict get $over_nets $name]]]} {
        incr changed
      } else {
        incr stuck
      }
    }
    incr upsized $changed
    puts "eco: slew round $round, $changed drivers upsized, $stuck pins or drivers left as they are"
    if {!$changed} break
  }
  set left [llength [eco_slew_violators]]
  puts "eco: $upsized drivers upsized for slew, $left pins over the limit left"
  return $upsized
}

# A driver with no larger size (a partition's output, or the largest
# buffer) gets a repeater on each of its nets with a pin over the limit,
# placed toward its loads' centre, halfway or at most eco_repeater_reach
# from the driver. Only those nets are repeated: a partition drives some
# 2,000 nets, and repeating them all put 4,000 buffers into the round and
# left global route with an overflow of 162,000 (GRT-0232, run 40 trial B).
# Halfway, the repeater of partition 0's scan_out[8] left that pin at
# 367 ps against the limit of 320 (run 40 trial C), since the partition's
# output cell still drove half of a long wire.
proc eco_repeat_nets {inst over_nets} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set repeated 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    if {[$net getName] ni $over_nets} continue
    set loads {}
    set sx 0
    set sy 0
    foreach other [$net getITerms] {
      if {![$other isInputSignal]} continue
      lassign [$other getAvgXY] ok x y
      if {!$ok} { lassign [[$other getInst] getLocation] x y }
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend loads [sta::find_pin "[[$other getInst] getName]/[[$other getMTerm] getName]"]
    }
    if {![llength $loads] || "NULL" in $loads || "" in $loads} continue
    lassign [$iterm getAvgXY] ok dx dy
    if {!$ok} { lassign [$inst getLocation] dx dy }
    set cx [expr {double($sx) / [llength $loads]}]
    set cy [expr {double($sy) / [llength $loads]}]
    set length [expr {hypot($cx - $dx, $cy - $dy) / $dbu}]
    set share [expr {$length > 2.0 * $::eco_repeater_reach ? $::eco_repeater_reach / $length : 0.5}]
    set mx [expr {($dx + $share * ($cx - $dx)) / $dbu}]
    set my [expr {($dy + $share * ($cy - $dy)) / $dbu}]
    set buffer [insert_buffer -buffer_cell $::eco_repeater_cell -load_pins $loads -location [list $mx $my] \
      -buffer_name slew_repeater -net_name slew_repeater_net]
    eco_note_net $net
    puts [format "eco: repeater %s on %s at (%.1f, %.1f) um for %d loads" [get_full_name $buffer] [$net getName] $mx $my [llength $loads]]
    incr repeated
  }
  return $repeated
}

# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------
proc eco_setup_ends {margin_ps {per_end 1}} {
  return [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count $per_end -slack_max $margin_ps]
}

# The data pins of a path, from the end back to the register's output.
proc eco_data_pins {path_end} {
  set pins {}
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    lappend pins $name
    set iterm [eco_iterm $name]
    if {$iterm ne "NULL" && [$iterm isOutputSignal] && [regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} break
  }
  return $pins
}

proc eco_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# ---------------------------------------------------------------------------
# Threshold flavour
# ---------------------------------------------------------------------------
# The kit's three flavours of a cell share one layout but for the implant,
# so a swap between them keeps every pin and wire where it is. The round
# counts such a swap as no change of place or size (eco.tcl).
proc eco_footprint {master_name} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master_name {}]
}

# Every gate and buffer on a path within the margin takes the fastest
# flavour. The paths that stay short after the stock repair are the long
# ones across the die (the MBIST done flags from the relays of ports 6 and 7
# to the sequencer's clock gate in the strip), whose slow-flavour buffers
# and XOR gate the repair left.
# The timing is read again after each round, for up to four rounds, and
# up to eight paths an end, since the eight relays' flags meet at one gate.
#
# The walk from the end stops at the launching register, which takes the
# fastest flavour too, unless that lowers the design's worst hold slack:
# the port enable of port 6, a slow-flavour register in the strip that
# drives its relay's clock gate 700 um away through seven fast buffers,
# was the one end left, at -7.1 ps (trial on the placement with the
# repair cells kept in the strip).
proc eco_fast_launch {inst} {
  set cell [[$inst cell] name]
  if {![regexp {^((SDFH|DFFH)[A-Za-z0-9]*)_ASAP7_75t_(R|L)$} $cell -> base]} { return 0 }
  set fast "${base}_ASAP7_75t_SL"
  if {[sta::find_liberty_cell $fast] eq "NULL" || [[ord::get_db] findMaster $fast] eq "NULL"} { return 0 }
  set hold [worst_slack -min]
  if {[catch {replace_cell $inst $fast}]} { return 0 }
  if {[worst_slack -min] < $hold} {
    replace_cell $inst $cell
    return 0
  }
  return 1
}

# After the round's last route no hold repair follows, so there a swap is
# taken back if it leaves the hold slack through the cell below both its
# slack before and hold_floor_ps: the closing swaps on run 41's first top
# layout sped up the input buffer of line_valid[5], whose setup was 1.1 ps,
# and took its hold from -1.2 to -5.7 ps at FF.
proc eco_hold_through {inst} {
  set name [string map {\\ ""} [$inst getName]]
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc vt_upgrade_paths {margin_ps {hold_floor_ps {}}} {
  set swapped 0
  set failed 0
  set launches 0
  set held [dict create]
  for {set round 0} {$round < 4} {incr round} {
    set before [expr {$swapped + $launches}]
    foreach path_end [eco_setup_ends $margin_ps 8] {
      foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port] || ![$pin is_driver]} continue
        set inst [$pin instance]
        set cell [[$inst cell] name]
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $cell]} {
          incr launches [eco_fast_launch $inst]
          break
        }
        if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $cell -> base]} continue
        if {[dict exists $held [$inst getName]]} continue
        set fast "${base}_ASAP7_75t_SL"
        if {[sta::find_liberty_cell $fast] eq "NULL" || [[ord::get_db] findMaster $fast] eq "NULL"} continue
        if {$hold_floor_ps ne ""} { set hold [eco_hold_through $inst] }
        if {[catch {replace_cell $inst $fast}]} { incr failed; continue }
        if {$hold_floor_ps ne ""} {
          set after [eco_hold_through $inst]
          if {$after < $hold && $after < $hold_floor_ps} {
            replace_cell $inst $cell
            dict set held [$inst getName] 1
            continue
          }
        }
        incr swapped
      }
    }
    if {$swapped + $launches == $before} break
  }
  puts "eco: $swapped cells on paths within $margin_ps ps of setup swapped to the fastest flavour, $failed refused, [dict size $held] kept for hold"
  puts "eco: $launches launching registers of those paths swapped to the fastest flavour"
  return [expr {$swapped + $launches}]
}

# ---------------------------------------------------------------------------
# Clock gate enables
# ---------------------------------------------------------------------------
# In the feeds and relays, a register's output is inverted once for the
# configuration router in the strip and for the clock gate beside the
# register. The placer put the shared inverter between the two, so the gate's
# enable ran to it and back through two chains of slew buffers (about 560 ps
# at SS on port 5's feed) and missed at the gate's early clock. The port
# enables in the strip loop back to themselves the same way, through an
# inverter shared with the relay of their port (run 35's first route). Here
# the near side gets an inverter of its own, fed from the register's output
# net and placed at the first gate after the chain, which it drives. The
# chain that then drives nothing is removed. The clone's input wire slows
# the register's other loads, so a register whose other paths lack the
# slack for it is left as it is. Placed at the register instead, a clone
# was legalized 66 um away (trial on run 35's first route).
proc clone_far_inverters {margin_ps} {
  set block [ord::get_db_block]
  set cloned 0
  foreach path_end [eco_setup_ends $margin_ps] {
    set end [get_full_name [$path_end pin]]
    set pins [eco_data_pins $path_end]
    # the inverter with more than one load nearest to the end
    set index -1
    for {set i 0} {$i < [llength $pins]} {incr i} {
      set iterm [eco_iterm [lindex $pins $i]]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^INV} [[$inst getMaster] getName]]} continue
      if {[llength [lsearch -all -inline -not [lmap x [[$iterm getNet] getITerms] { $x isInputSignal }] 0]] < 2} continue
      set index $i
      break
    }
    if {$index < 1} continue
    set inverter [[eco_iterm [lindex $pins $index]] getInst]
    # The first load after the inverter that is neither a buffer nor an
    # inverter. The timing repair remaps some gates into an inverter and a
    # gate of the other sense, so the way back can hold further inverters
    # (a NAND behind an inverter 100 um from the register, on port 7's
    # feed in run 37); their number sets the sense that the sink needs.
    set sink NULL
    set inversions 1
    for {set i [expr {$index - 1}]} {$i >= 0} {incr i -1} {
      set iterm [eco_iterm [lindex $pins $i]]
      if {$iterm eq "NULL"} break
      if {![$iterm isInputSignal]} continue
      if {[eco_is_inverter [$iterm getInst]]} { incr inversions; continue }
      if {![eco_is_buffer [$iterm getInst]]} { set sink $iterm; break }
    }
    # the first driver before the inverter that is not a buffer
    set source NULL
    for {set i [expr {$index + 1}]} {$i < [llength $pins]} {incr i} {
      set iterm [eco_iterm [lindex $pins $i]]
      if {$iterm eq "NULL"} break
      if {[$iterm isOutputSignal] && ![eco_is_buffer [$iterm getInst]]} { set source $iterm; set source_pin [lindex [[$path_end path] pins] $i]; break }
    }
    if {$sink eq "NULL" || $source eq "NULL"} continue
    # Only where the register stands near the gate (120 um at most; the
    # port enables stand 68 um from their loop's gate) and the shared
    # inverter at least three times as far and 100 um away: elsewhere a
    # clone would hang a long branch on the register's net or gain nothing.
    set um [$block getDbUnitsPerMicron]
    set near [eco_distance [$source getInst] [$sink getInst]]
    set far [eco_distance $inverter [$sink getInst]]
    if {$near > 120 * $um || $far < 100 * $um || $far < 3 * $near} {
      puts [format "eco: path to %s: not cloned, register %.0f um and shared inverter %.0f um from the gate" \
        $end [expr {double($near) / $um}] [expr {double($far) / $um}]]
      continue
    }
    set old_net [$sink getNet]
    if {[eco_driver $old_net] eq "NULL" || [[eco_driver $old_net] getInst] eq $inverter} continue
    # The clone's input wire loads the register's other paths, by about
    # 0.35 ps a micron at SS (a scan output read 23 ps short behind a port
    # enable cloned 68 um from its register, in a trial on run 35's first
    # route). A register whose other paths have less slack than that keeps
    # its shared inverter.
    set penalty [expr {0.35 * $near / $um}]
    set other_slack 1e9
    foreach other [find_timing_paths -path_delay max -through $source_pin -group_path_count 4 -endpoint_path_count 1] {
      if {[get_full_name [$other pin]] eq $end} continue
      set other_slack [expr {min($other_slack, [$other slack] * 1e12)}]
    }
    if {$other_slack < $margin_ps + $penalty} {
      puts [format "eco: path to %s: not cloned, the register's other paths have %.1f ps, the clone would cost about %.1f" \
        $end $other_slack $penalty]
      continue
    }

    # An odd number of inversions takes a clone of the shared inverter; an
    # even number leaves the sink on the register's net itself.
    set in_net [$source getNet]
    $sink disconnect
    if {$inversions % 2} {
      set clone [odb::dbInst_create $block [$inverter getMaster] "enable_inv_[incr ::eco_clone_count]"]
      set out [odb::dbNet_create $block "enable_inv_net_$::eco_clone_count"]
      foreach iterm [$clone getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $in_net }
        if {[$iterm isOutputSignal]} { $iterm connect $out }
      }
      $sink connect $out
      lassign [[$sink getInst] getLocation] x y
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      puts "eco: path to $end: [$inverter getName] cloned at [[$sink getInst] getName], fed from [[$source getInst] getName]"
    } else {
      $sink connect $in_net
      puts "eco: path to $end: [[$sink getInst] getName] fed from [[$source getInst] getName] itself, past $inversions inverters"
    }
    eco_note_net $in_net
    eco_note_net $old_net
    incr cloned
    eco_remove_dead_buffers $old_net
  }
  global_connect
  puts "eco: $cloned paths given an inverter of their own or fed from their register"
  return $cloned
}

# Buffers and inverters whose output drives nothing are removed, back
# along the chain.
proc eco_remove_dead_buffers {net} {
  set removed 0
  while {$net ne "NULL"} {
    set loads [lsearch -all -inline -not [lmap x [$net getITerms] { $x isInputSignal }] 0]
    if {[llength $loads] || [llength [$net getBTerms]]} break
    set driver [eco_driver $net]
    if {$driver eq "NULL" || !([eco_is_buffer [$driver getInst]] || [eco_is_inverter [$driver getInst]])} break
    set inst [$driver getInst]
    set next [[$inst findITerm A] getNet]
    dict unset ::eco_reroute [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $next
    eco_note_net $net
  }
  if {$removed} { puts "eco: $removed buffers and inverters left without a load removed" }
  return $removed
}

# ---------------------------------------------------------------------------
# Hold buffers
# ---------------------------------------------------------------------------
# Run after the hold repair. A hold buffer on a path within the setup margin
# is removed when the hold slack through it, less its own delay at the fast
# corner, still exceeds the hold margin. The timing is read again after each
# removal, so a chain keeps the buffers that its hold needs. The delay is
# read as the difference of arrivals, so a removal that slows the next
# stage's input is not counted; the final report and sign-off read hold on
# the routed result.
proc trim_hold_buffers {setup_margin_ps hold_margin_ps} {
  set candidates {}
  foreach path_end [eco_setup_ends $setup_margin_ps] {
    foreach name [eco_data_pins $path_end] {
      if {[regexp {^(hold\d+)/Y$} $name -> inst]} { lappend candidates $inst }
    }
  }
  set removed 0
  foreach name [lsort -unique $candidates] {
    set y [get_pins $name/Y]
    set a [get_pins $name/A]
    set delay [expr {max([get_property $y arrival_min_rise] - [get_property $a arrival_min_rise],
                         [get_property $y arrival_min_fall] - [get_property $a arrival_min_fall])}]
    set hold [get_property $y slack_min]
    if {$hold - $delay <= $hold_margin_ps} continue
    set inst [[ord::get_db_block] findInst $name]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    eco_note_net $in_net
    eco_note_net $out_net
    remove_buffers $name
    incr removed
    puts [format "eco: hold buffer %s removed (hold %.1f ps, its delay %.1f ps)" $name $hold $delay]
  }
  # nets that the removal merged away
  dict for {name _} $::eco_reroute {
    if {[[ord::get_db_block] findNet $name] eq "NULL"} { dict unset ::eco_reroute $name }
  }
  puts "eco: $removed hold buffers removed from paths within $setup_margin_ps ps of setup"
  return $removed
}

# Wires of the nets that the edits changed are taken out.
proc eco_clear_edited_wires {} {
  set cleared 0
  dict for {name _} $::eco_reroute {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  return $cleared
}

# ---------------------------------------------------------------------------
# Partition clock pins and the line inputs
# ---------------------------------------------------------------------------
# The line inputs run from the west edge through one input buffer into the
# partitions, so their setup at SS and their hold at FF are set by where
# each partition's clock pin stands against the mean arrival that their
# port delays count from. The tree stage aligns the eight pins to their
# median within half a trim stage on estimated wires. Read on the
# extraction after run 36's first repair round, which had no such stage,
# the line inputs of ports 2 to 7 kept 17 to 25 ps of hold at FF and 5 ps
# or less of setup at SS (port 4 -0.7 ps), while port 0 kept 21 ps of
# setup and 6 ps of hold.
# A partition whose line window is that lopsided gets one clock stage in
# front of its clock pin. Each candidate cell is put in turn and the
# partition's slacks read again: the line inputs' setup at SS and hold at
# FF, and its other inputs' hold and its outputs' setup, which the later
# clock costs. The cell with the best worst of these is kept, if it gains
# over no stage. This runs after the hold repair, which would otherwise
# spend the setup won here on hold buffers up to its margin.
set ::eco_line_stage_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
                            BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R
                            BUFx4_ASAP7_75t_R}

proc eco_worst {args} {
  set path [lindex [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} { return 1e-9 }
  return [$path slack]
}

proc eco_partition_pins {inst} {
  set name [string map {\\ ""} [$inst getName]]
  set line {}
  set other_in {}
  set out {}
  foreach pin [get_pins $name/*] {
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name eq "core_clk"} continue
    set direction [get_property $pin direction]
    if {$direction eq "input" && [string match line_* $pin_name]} {
      lappend line $pin
    } elseif {$direction eq "input"} {
      lappend other_in $pin
    } elseif {$direction eq "output"} {
      lappend out $pin
    }
  }
  return [list $line $other_in $out]
}

# The partition's slacks in ps: line setup at SS, line hold at FF, other
# inputs' hold at FF, outputs' setup at SS.
proc eco_partition_window {pins} {
  lassign $pins line other_in out
  set slow [lindex $::env(CORNERS) 0]
  set fast [lindex $::env(CORNERS) end]
  list [expr {1e12 * [eco_worst -path_delay max -corner $slow -to $line]}] \
       [expr {1e12 * [eco_worst -path_delay min -corner $fast -to $line]}] \
       [expr {1e12 * [eco_worst -path_delay min -corner $fast -to $other_in]}] \
       [expr {1e12 * [eco_worst -path_delay max -corner $slow -through $out]}]
}

proc eco_window_score {window} {
  tcl::mathfunc::min {*}$window
}

proc eco_window_add {base from to} {
  lmap b $base f $from t $to { expr {$b + $t - $f} }
}

# The stage is set in the channel just outside the partition's edge at
# its clock pin, and joins the group of the box that it stands in there.
# Set on the pin itself, inside the partition's outline, it joined no
# group, and legalization put it outside the channel's feed box, whose
# cells no other cell may join: 33 um from the pin on ports 1 to 6, where
# the stage and its wires then read far slower than the trial had (port 5:
# line hold -19.1 ps at FF after the route, 12.2 ps foreseen; run 36's
# third round).
proc eco_place_beside_pin {stage inst iterm} {
  set pin [$iterm getBBox]
  set box [$inst getBBox]
  set master [$stage getMaster]
  set row_height [$master getHeight]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
  if {[$pin yMax] >= [$box yMax]} {
    set y [expr {[$box yMax] + 2 * $row_height}]
  } elseif {[$pin yMin] <= [$box yMin]} {
    set y [expr {[$box yMin] - 3 * $row_height}]
  } else {
    return
  }
  $stage setLocation $x $y
  if {[$stage getGroup] eq "NULL"} { join_group_at $stage }
  set group [$stage getGroup]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "eco: %s set at (%.2f, %.2f) um beside its pin, group %s" [$stage getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$group eq "NULL" ? "none" : [$group getName]}]]
}

# A stage also sets the partition's registers later against the top's mean
# arrival, which the specification bounds at 40 ps. On trial D of run 41 a
# stage that widened port 0's line window from 5.5 to 11.8 ps left its
# registers +50.1 ps from the mean at SS on this reading, and flat timing
# read 48.3 ps at FF. A candidate whose registers read more than
# ::eco_offset_limit_ps from the mean is not taken; the 12 ps below the
# bound cover flat timing's reading at FF, up to 11.8 ps later than this one
# on trial C.
set ::eco_offset_limit_ps 28.0

proc eco_top_mean {} {
  set arrivals [top_clock_arrivals]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc eco_partition_offset {inst mean} {
  set name [string map {\\ ""} [$inst getName]]
  set pin [get_pins $name/core_clk]
  set slew [get_property $pin slew_max_rise]
  expr {[get_property $pin arrival_max_rise] + [partition_insertion $::env(MFA_PORT_LIB) $slew] - $mean}
}

proc shift_partition_clocks {target_ps spef} {
  set block [ord::get_db_block]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mfa_port"} continue
    regexp {\[(\d+)\\?\]} [$inst getName] -> port
    set pins [eco_partition_pins $inst]
    set window [eco_partition_window $pins]
    lassign $window setup hold
    # only a window short on its setup side and wider on its hold side
    # gains from a later clock
    if {$setup >= $target_ps || $hold - $setup < 4.0} {
      puts [format "eco: partition %d line setup %.1f ps, hold %.1f ps, no clock stage" $port $setup $hold]
      continue
    }
    lappend partitions [list $inst $port $pins $window]
  }
  if {![llength $partitions]} { return 0 }

  # A stage cuts the extracted wire of the tap's net, whose parasitics the
  # timer then drops. Each trial is therefore read as the change that it
  # makes on estimated wires, on which the net keeps a wire before and
  # after the cut, added to the extracted window. That is a rough guide
  # only: the stages that it chose in run 36 read about 17 ps later at
  # their partitions' line inputs after the route than foreseen, and
  # tune_partition_clock_stages sizes them again on the extraction.
  estimate_parasitics -placement
  set mean [eco_top_mean]
  set added 0
  foreach partition $partitions {
    lassign $partition inst port pins window
    set estimate [eco_partition_window $pins]
    set name clock_trim_line_$port
    set stage [clock_stage_before [$inst findITerm core_clk] $name [lindex $::eco_line_stage_cells 0]]
    eco_place_beside_pin $stage $inst [$inst findITerm core_clk]
    set best ""
    set best_score [eco_window_score $window]
    set best_hold -1e9
    foreach cell $::eco_line_stage_cells {
      replace_cell [get_cells $name] $cell
      set offset [eco_partition_offset $inst $mean]
      if {$offset > $::eco_offset_limit_ps} {
        puts [format "eco: partition %d stage %s: registers %+.1f ps from the mean, not taken" $port $cell $offset]
        continue
      }
      set trial [eco_window_add $window $estimate [eco_partition_window $pins]]
      set score [eco_window_score $trial]
      set hold [lindex $trial 1]
      puts [format "eco: partition %d stage %s: line setup %.1f, hold %.1f, other hold %.1f, outputs %.1f ps" \
        $port $cell {*}$trial]
      # The least delay that brings the window to the target on both sides
      # is kept, since each ps of delay moves the partition's registers
      # from the top's mean arrival; short of the target, the best window.
      if {$score >= $target_ps} {
        if {$best_score < $target_ps || $hold > $best_hold} {
          set best $cell
          set best_score $score
          set best_hold $hold
        }
      } elseif {$score > $best_score + 1.0} {
        set best $cell
        set best_score $score
        set best_hold $hold
      }
    }
    if {$best eq ""} {
      set pin [$inst findITerm core_clk]
      set input [[$stage findITerm A] getNet]
      set output [$pin getNet]
      $pin disconnect
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $output
      $pin connect $input
      puts [format "eco: partition %d line setup %.1f ps, hold %.1f ps, no stage gains" $port {*}[lrange $window 0 1]]
      continue
    }
    replace_cell [get_cells $name] $best
    dict set ::eco_reroute [[[$stage findITerm A] getNet] getName] 1
    puts [format "eco: partition %d clock stage %s, window %.1f ps to %.1f ps" $port $best \
      [eco_window_score $window] $best_score]
    incr added
  }
  # the extraction again, for the nets that it holds
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  puts "eco: $added partitions given a clock stage for their line inputs"
  return $added
}

# After the round's route, each such stage is chosen again on the
# extraction, where a candidate of the same pins is read on the stage's own
# wires: among all sizes and flavours ('sizes'), after which the stage is
# routed again if its size changed, or among the flavours of its size alone
# ('flavours'), which keeps the cell and its wires. The choice follows the
# rule of shift_partition_clocks.
proc tune_partition_clock_stages {target_ps kind} {
  set block [ord::get_db_block]
  set changed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mfa_port"} continue
    regexp {\[(\d+)\\?\]} [$inst getName] -> port
    set stage [$block findInst clock_trim_line_$port]
    if {$stage eq "NULL"} continue
    set name clock_trim_line_$port
    set pins [eco_partition_pins $inst]
    set first [[$stage getMaster] getName]
    set window [eco_partition_window $pins]
    set best $first
    set best_score [eco_window_score $window]
    set best_hold [lindex $window 1]
    set mean [eco_top_mean]
    if {[eco_partition_offset $inst $mean] > $::eco_offset_limit_ps} { set best_score -1e9 }
    puts [format "eco: partition %d clock stage %s: line setup %.1f, hold %.1f, other hold %.1f, outputs %.1f ps after the route" \
      $port $first {*}$window]
    if {$kind eq "sizes"} {
      set cells {}
      foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8} {
        foreach flavour {R L SL} { lappend cells ${size}_ASAP7_75t_$flavour }
      }
    } else {
      set cells [lmap flavour {R L SL} { format %s_ASAP7_75t_%s [eco_footprint $first] $flavour }]
    }
    foreach cell $cells {
      if {$cell eq $first} continue
      replace_cell [get_cells $name] $cell
      if {[eco_partition_offset $inst $mean] > $::eco_offset_limit_ps} continue
      set trial [eco_partition_window $pins]
      set score [eco_window_score $trial]
      set hold [lindex $trial 1]
      if {$score >= $target_ps} {
        if {$best_score < $target_ps || $hold > $best_hold} {
          set best $cell
          set best_score $score
          set best_hold $hold
        }
      } elseif {$score > $best_score + 0.5} {
        set best $cell
        set best_score $score
        set best_hold $hold
      }
    }
    replace_cell [get_cells $name] $best
    if {$best ne $first} {
      incr changed
      puts [format "eco: partition %d clock stage %s to %s, window %.1f ps" $port $first $best $best_score]
    }
  }
  return $changed
}
