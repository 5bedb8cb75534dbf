# ---------------------------------------------------------------------------
# macros.tcl : partition column and feed channels of the top
# ---------------------------------------------------------------------------
# Port 0 sits on the south strip and port 7 at the top of the column. Every
# partition is placed R0, so its north pins face its own channel and its
# west and east pins face the die edges. Mirrored rows would turn the north
# pins of every second partition to the south, away from its feed channel.

source $::env(FLOW_COMMON)/floorplan_util.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]
set site_width [dbu_to_um [$site getWidth]]
set row_height [dbu_to_um [$site getHeight]]

proc snap_up {value step} {
  expr {ceil(round($value / $step * 1e6) / 1e6) * $step}
}

proc snap_down {value step} {
  expr {floor(round($value / $step * 1e6) / 1e6) * $step}
}

# channels at most their limit, the strip at least its height
lassign $::env(TOP_MACRO_GRID) grid offset
set side    [expr {$offset + [snap_down [expr {$::env(TOP_SIDE_CHANNEL) - $offset}] $grid]}]
set channel [snap_down $::env(TOP_CHANNEL) $row_height]
set strip   [snap_up $::env(TOP_STRIP_HEIGHT) $row_height]

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
set ports [insts_of_master mfa_port {g_port\\?\[(\d+)\\?\]\.u_port$}]
if {[llength $ports] != $::env(TOP_PORTS)} {
  utl::error FLW 940 "expected $::env(TOP_PORTS) partitions, found [llength $ports]"
}
set master [[lindex $ports 0] getMaster]
set width  [dbu_to_um [$master getWidth]]
set height [dbu_to_um [$master getHeight]]
set pitch  [expr {[snap_up $height $row_height] + $channel}]

set x [expr {[dbu_to_um [$core xMin]] + $side}]
set y [expr {[dbu_to_um [$core yMin]] + $strip}]
foreach inst $ports {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "floorplan: %-20s R0 at (%.3f, %.3f), side channels %.3f and %.3f um" [$inst getName] \
    [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [expr {[$box xMin] - [$core xMin]}]] \
    [dbu_to_um [expr {[$core xMax] - [$box xMax]}]]]
  if {[$box xMin] - [$core xMin] > [um_to_dbu $::env(TOP_SIDE_CHANNEL)] ||
      [$core xMax] - [$box xMax] > [um_to_dbu $::env(TOP_SIDE_CHANNEL)]} {
    utl::error FLW 946 "[$inst getName]: a side channel is over $::env(TOP_SIDE_CHANNEL) um"
  }
  set y [expr {$y + $pitch}]
}

set top_gap [expr {[dbu_to_um [$core yMax]] - ($y - $channel)}]
puts [format "floorplan: side channels %.3f um, channels %.3f um, strip %.3f um, top channel %.3f um" \
  $side $channel $strip $top_gap]
if {abs($top_gap - $channel) > 0.001} {
  utl::error FLW 941 "the core does not match the partition column; rerun outline.py"
}

# ---------------------------------------------------------------------------
# Feed registers
# ---------------------------------------------------------------------------
# Each partition's feed stage is confined to the channel on its north side,
# over the span of the partition's north pins. The relays that lie in that
# channel each get a stretch of their own beside it, since with the relays
# inside the feed's span about 250 wires a channel turned between M7 and the
# channel's layers in 80 um, and detailed routing left 23,000 markers there.
# The regions are inclusive, so distribution and clock buffers may share the
# channel.
set halo [um_to_dbu $::env(MACRO_HALO)]
set least_width [um_to_dbu $::env(TOP_FEED_WIDTH)]
set relay_gap [um_to_dbu $::env(TOP_RELAY_GAP)]

# The feed's span is that of the north pins whose nets reach the feed of
# partition 0 (test_mode, on the west end, goes to a port buffer instead).
set feed_pattern {^g_port\\?\[0\\?\]\.u_feed\.}
set north_lx [$master getWidth]
set north_ux 0
foreach iterm [[lindex $ports 0] getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set fed 0
  foreach other [$net getITerms] {
    if {[regexp $feed_pattern [[$other getInst] getName]]} { set fed 1 }
  }
  if {!$fed} continue
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box yMax] < [$master getHeight]} continue
      set north_lx [expr {min($north_lx, [$box xMin])}]
      set north_ux [expr {max($north_ux, [$box xMax])}]
    }
  }
}
if {$north_ux <= $north_lx} {
  utl::error FLW 943 "no north pin of mfa_port reaches its feed"
}
set margin [expr {max(0, ($least_width - ($north_ux - $north_lx)) / 2)}]
set north_lx [expr {max(0, $north_lx - $margin)}]
set north_ux [expr {min([$master getWidth], $north_ux + $margin)}]

set feeds [dict create]
set relays [dict create]
set strip_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[regexp {^g_port\\?\[(\d+)\\?\]\.u_feed\.} [$inst getName] -> port]} {
    dict lappend feeds $port $inst
  } elseif {[regexp {^g_port\\?\[(\d+)\\?\]\.u_relay\.} [$inst getName] -> port]} {
    dict lappend relays $port $inst
  } elseif {![string match _* [$inst getName]]} {
    lappend strip_cells $inst
  }
}

# Each port's relay goes to the channel nearest the middle of its run from
# the strip to its feed, so that the two halves are about equally long.
set strip_centre [expr {([$core yMin] + [[[lindex $ports 0] getBBox] yMin]) / 2}]
set channels {}
foreach inst $ports {
  lappend channels [expr {[[$inst getBBox] yMax] + [um_to_dbu $channel] / 2}]
}
# A channel takes at most two relays, and a relay whose channel is full
# goes to the next one up: with three relays, channel 0 overflowed in global
# routing by up to 13 tracks a cell over its west half (run 26).
set channel_relays [dict create]
foreach inst $ports {
  regexp {\[(\d+)\\?\]} [$inst getName] -> port
  if {![dict exists $relays $port]} {
    utl::error FLW 944 "no relay cells found for partition $port"
  }
  set middle [expr {($strip_centre + [lindex $channels $port]) / 2}]
  set best 0
  foreach centre $channels {
    if {abs($centre - $middle) < abs([lindex $channels $best] - $middle)} {
      set best [lsearch $channels $centre]
    }
  }
  while {[dict exists $channel_relays $best] &&
         [llength [dict get $channel_relays $best]] >= $::env(TOP_RELAYS_PER_CHANNEL)} {
    incr best
  }
  dict lappend channel_relays $best $port
  puts "floorplan: relay of port $port in channel $best"
}

proc confine {name cells x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells { $group addInst $cell }
  puts [format "floorplan: %-8s %5d cells in (%.3f %.3f) - (%.3f %.3f)" $name [llength $cells] \
    [dbu_to_um $x1] [dbu_to_um $y1] [dbu_to_um $x2] [dbu_to_um $y2]]
}

foreach inst $ports {
  regexp {\[(\d+)\\?\]} [$inst getName] -> port
  if {![dict exists $feeds $port]} {
    utl::error FLW 942 "no feed cells found for partition $port"
  }
  set box [$inst getBBox]
  set y1 [expr {[$box yMax] + $halo}]
  set y2 [expr {[$box yMax] + [um_to_dbu $channel] - $halo}]
  set feed_x1 [expr {[$box xMin] + $north_lx}]
  set feed_x2 [expr {[$box xMin] + $north_ux}]
  confine "feed_$port" [dict get $feeds $port] $feed_x1 $y1 $feed_x2 $y2

  # relay stretches, equal in width, over the wider side of the feed, clear
  # of the channel's end, where the wires from the side channel turn in and
  # global routing overflowed under the first relay (run 26)
  if {![dict exists $channel_relays $port]} continue
  set hosted [dict get $channel_relays $port]
  set end_margin [um_to_dbu $::env(TOP_RELAY_END_MARGIN)]
  set west [expr {$feed_x1 - $relay_gap - [$box xMin] - $end_margin}]
  set east [expr {[$box xMax] - $feed_x2 - $relay_gap - $end_margin}]
  if {$west >= $east} {
    set lx [expr {[$box xMin] + $end_margin}]
    set span $west
  } else {
    set lx [expr {$feed_x2 + $relay_gap}]
    set span $east
  }
  set stretch [expr {$span / [llength $hosted]}]
  if {$stretch < [um_to_dbu $::env(TOP_RELAY_MIN_WIDTH)]} {
    utl::error FLW 945 "channel $port has [dbu_to_um $stretch] um for each of its relays"
  }
  foreach relay_port $hosted {
    confine "relay_$relay_port" [dict get $relays $relay_port] $lx $y1 [expr {$lx + $stretch - $relay_gap / 2}] $y2
    set lx [expr {$lx + $stretch}]
  }
}

# ---------------------------------------------------------------------------
# Top logic
# ---------------------------------------------------------------------------
# Registers and other named cells of the top's own units stay in the south
# strip. Gates that synthesis named anew carry no unit in their name and
# follow their registers, so the feeds keep their own gates in the channels.
# The APB slave and its reset synchronizer keep to the west third, beside
# the APB pins. The core-domain units, which drive the relays and feeds,
# keep to the rest of the strip, under the column's feed regions.
set first [[lindex $ports 0] getBBox]
set split [expr {[$core xMin] + ([$core xMax] - [$core xMin]) / 3}]
set apb_cells {}
set core_cells {}
foreach inst $strip_cells {
  if {[regexp {^u_apb_(slave|reset_sync)\.} [$inst getName]]} {
    lappend apb_cells $inst
  } else {
    lappend core_cells $inst
  }
}
confine strip_apb $apb_cells [$core xMin] [$core yMin] $split [expr {[$first yMin] - $halo}]
confine strip_core $core_cells $split [$core yMin] [$core xMax] [expr {[$first yMin] - $halo}]

# ---------------------------------------------------------------------------
# Side channels
# ---------------------------------------------------------------------------
# The side channels are left to wires and port buffers. Gates and repair
# buffers between the strip and channel 0 had filled the west side channel
# beside port 0, and global routing overflowed there by up to 13 tracks a
# cell (run 26). Rows beside the partitions keep only a column along each
# die edge, for the port buffers; the channels' and the strip's rows stay
# whole.
set column [um_to_dbu $::env(TOP_PORT_COLUMN)]
set spans {}
foreach inst $ports {
  lappend spans [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
}
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set beside 0
  foreach span $spans {
    if {[$box yMin] >= [lindex $span 0] && [$box yMax] <= [lindex $span 1]} { set beside 1 }
  }
  if {!$beside} continue
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set y [$box yMin]
  set sites [expr {$column / [$row_site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $row_site [$core xMin] $y $orient HORIZONTAL $sites [$row_site getWidth]
  odb::dbRow_create $block ${name}_east $row_site [expr {[$core xMax] - $sites * [$row_site getWidth]}] $y \
    $orient HORIZONTAL $sites [$row_site getWidth]
  incr trimmed
}
puts [format "floorplan: %d rows beside the partitions cut to columns of %.3f um at the die edges" \
  $trimmed [dbu_to_um $column]]

# ---------------------------------------------------------------------------
# Gates follow their registers
# ---------------------------------------------------------------------------
# Gates that synthesis named anew were left free, to follow their registers.
# Timing-driven placement instead put some far from both ends: with the side
# columns closed to them, the strip's bridge gates landed at the east end of
# channel 0, and the placement repair wove their nets through channels 0
# and 1 (WNS -2.4 ns at placement). Each such gate now joins the group of the
# registers that its output reaches: the fan-in cone of every input but the
# clock of each confined cell, and of each partition input pin, is walked
# back through unnamed gates, and each gate goes to the group that most of
# its cones' ends belong to.
proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK core_clk}} continue
    if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

proc cone_votes {votes_name group todo} {
  upvar 1 $votes_name votes
  set seen [dict create]
  for {set step 0} {$step < 40 && [llength $todo]} {incr step} {
    set next {}
    foreach net $todo {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set gate [$driver getInst]
      set name [$gate getName]
      if {![string match _* $name] || [dict exists $seen $name]} continue
      if {[regexp {^(SDF|DFF|ICG|DLL)} [[$gate getMaster] getName]]} continue
      dict set seen $name 1
      dict incr votes [list $name $group]
      foreach input [$gate getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
      }
    }
    set todo $next
  }
}

set votes [dict create]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    if {[string match _* [$inst getName]]} continue
    cone_votes votes [$group getName] [input_nets $inst]
  }
}

# The gates in front of a partition's input pins go to the group whose box
# lies nearest the pin, the feed of the channel that the pin faces. Left
# free, an inverter between a feed register and its partition pin was
# placed far off, and the path ran through 25 buffers (run 31).
set boxes {}
foreach group [$block getGroups] {
  foreach box [[$group getRegion] getBoundaries] {
    lappend boxes [list [$group getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
foreach inst $ports {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "core_clk"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest ""
    foreach entry $boxes {
      lassign $entry name bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$nearest eq "" || $distance < $best_distance} {
        set nearest $name
        set best_distance $distance
      }
    }
    cone_votes votes $nearest [list [$iterm getNet]]
  }
}
# The gates in front of the output ports of the south edge go to the
# strip: left free, the inverter in front of irq was placed far off, and
# the path to the pin ran through eight buffers (run 31). The slot switch
# outputs come straight from the partitions.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [string match tdm_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  cone_votes votes [expr {[string match apb_* [$bterm getName]] ? "strip_apb" : "strip_core"}] [list [$bterm getNet]]
}

set best [dict create]
dict for {key count} $votes {
  lassign $key name group
  if {![dict exists $best $name] || [lindex [dict get $best $name] 1] < $count} {
    dict set best $name [list $group $count]
  }
}
set joined [dict create]
dict for {name entry} $best {
  set inst [$block findInst $name]
  if {[$inst getGroup] ne "NULL"} continue
  [$block findGroup [lindex $entry 0]] addInst $inst
  dict incr joined [lindex $entry 0]
}
puts "floorplan: [dict size $best] gates joined the group of the registers they reach:\
  [join [lmap {group count} [lsort -stride 2 -index 0 $joined] { format %s=%d $group $count }] {, }]"
