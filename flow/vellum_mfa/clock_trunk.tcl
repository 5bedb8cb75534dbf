# ---------------------------------------------------------------------------
# clock_trunk.tcl : core clock trunk up the partition column
# ---------------------------------------------------------------------------
# The trunk runs from the clock pin along the middle channel and then up
# and down the column over the partitions' clock pins, with one buffer in
# each channel. Each channel's tap makes up the
# stages of the trunk above it with stages of its own, so that every tap
# sees the same cells and about the same wire. A tap drives its partition's
# clock pin and a delay chain, whose output clocks the channel's own
# registers one partition insertion delay later. The strip has taps of
# the same make. The tree builder only builds the leaf trees below the
# chains and the clock gates.
source $::env(FLOW_COMMON)/floorplan_util.tcl
source $::env(FLOW_TOP)/port_group.tcl

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set site   [[lindex [$block getRows] 0] getSite]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set chain_master [[ord::get_db] findMaster $::env(CLOCK_CHAIN_CELL)]
if {$trunk_master eq "NULL" || $chain_master eq "NULL"} {
  utl::error FLW 980 "clock: no master $::env(CLOCK_TRUNK_CELL) or $::env(CLOCK_CHAIN_CELL)"
}

proc snap_to_row {x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set w [$site getWidth]
  set h [$site getHeight]
  set x [expr {[$core xMin] + round(([um_to_dbu $x] - [$core xMin]) / double($w)) * $w}]
  set y [expr {[$core yMin] + round(([um_to_dbu $y] - [$core yMin]) / double($h)) * $h}]
  list $x $y
}

proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc trunk_buffer {name master x y input} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign [snap_to_row $x $y] dx dy
  $inst setLocation $dx $dy
  $inst setPlacementStatus PLACED
  join_group_at $inst
  [$inst findITerm A] connect $input
  set output [trunk_net $name]
  [$inst findITerm Y] connect $output
  return $output
}

# ---------------------------------------------------------------------------
# Column geometry
# ---------------------------------------------------------------------------
set ports [insts_of_master mfa_port {g_port\\?\[(\d+)\\?\]\.u_port$}]
set count [llength $ports]
set pin_box [[[lindex $ports 0] findITerm core_clk] getBBox]
set spine_x [dbu_to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set first_y [[[lindex $ports 0] getBBox] yMin]
set pitch [expr {[[[lindex $ports 1] getBBox] yMin] - $first_y}]
set channel [expr {$pitch - [[[lindex $ports 0] getBBox] getDY]}]
set hop [dbu_to_um $pitch]

set centres {}
foreach inst $ports {
  lappend centres [dbu_to_um [expr {[[$inst getBBox] yMax] + $channel / 2}]]
}
set strip_y [dbu_to_um [expr {([$core yMin] + $first_y) / 2}]]
set bottom_y [dbu_to_um [expr {[$core yMin] + [$site getHeight]}]]

# Each make-up stage drives a wire of one hop across its channel, turning
# back at the far end, so that it matches a trunk stage.
set turn_x [expr {$spine_x - $hop}]
set driver_x [expr {$spine_x - $hop / 2}]
if {$turn_x < [dbu_to_um [$core xMin]] + 1} {
  utl::error FLW 981 "clock: no room for a make-up stage west of the trunk at $spine_x um"
}

# ---------------------------------------------------------------------------
# Sinks by tap
# ---------------------------------------------------------------------------
# Every register and clock gate on the core clock belongs to the strip or
# to the channel that holds it. The partitions' pins go to their own taps.
set clock_net [[$block findBTerm core_clk] getNet]
set taps [dict create]
set partition_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    regexp {\[(\d+)\\?\]} [$inst getName] -> port
    dict set partition_pins $port $iterm
    continue
  }
  set y [lindex [$inst getLocation] 1]
  if {$y < $first_y} {
    set half [expr {[lindex [$inst getLocation] 0] >= ([$core xMin] + [$core xMax]) / 2}]
    set tap [lindex {strip_west strip_east} $half]
  } else {
    set tap [expr {min($count - 1, max(0, int(($y - $first_y) / $pitch)))}]
  }
  dict lappend taps $tap $iterm
}
foreach iterm [$clock_net getITerms] { $iterm disconnect }

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------
# The clock enters on the west edge at the middle channel, so that the
# trunk climbs and descends half the column from there. The strip hangs
# below channel 0.
set entry [expr {$count / 2 - 1}]
set root [trunk_buffer clock_trunk_root $trunk_master [expr {[dbu_to_um [$core xMin]] + 1.0}] \
  [lindex $centres $entry] $clock_net]
set nodes [dict create]
dict set nodes $entry [trunk_buffer clock_trunk_$entry $trunk_master $spine_x [lindex $centres $entry] $root]
for {set port [expr {$entry + 1}]} {$port < $count} {incr port} {
  dict set nodes $port [trunk_buffer clock_trunk_$port $trunk_master $spine_x [lindex $centres $port] \
    [dict get $nodes [expr {$port - 1}]]]
}
for {set port [expr {$entry - 1}]} {$port >= 0} {incr port -1} {
  dict set nodes $port [trunk_buffer clock_trunk_$port $trunk_master $spine_x [lindex $centres $port] \
    [dict get $nodes [expr {$port + 1}]]]
}

set tap_inputs [dict create]
dict for {tap net} $nodes {
  dict set tap_inputs $tap [list $net [expr {abs($tap - $entry)}] [lindex $centres $tap]]
}
set deepest [expr {max($count - 1 - $entry, $entry)}]

# The strip's registers spread over the die's width behind large clock
# gates, and one leaf tree over the whole strip came out 120 to 150 ps
# slower than a channel's. The strip therefore has a tap for each half. The
# trunk goes on one hop below channel 0 to a node in the strip, one level
# deeper than channel 0, and each half's tap hangs from that node with a
# tap driver as a channel's does. Hung from channel 1's trunk buffer without
# a driver, the west half's first chain stage took 277 ps behind a 230 um
# wire, and the strip's registers set the worst setup paths (run 29).
set die_width [dbu_to_um [$core dx]]
set strip_node [trunk_buffer clock_trunk_strip $trunk_master $spine_x $strip_y [dict get $nodes 0]]
set strip_depth [expr {$entry + 1}]
set deepest [expr {max($deepest, $strip_depth)}]
dict set tap_inputs strip_west [list $strip_node $strip_depth $strip_y [expr {$die_width / 4}]]
dict set tap_inputs strip_east [list $strip_node $strip_depth $strip_y [expr {$die_width * 3 / 4}]]

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
# A tap at trunk depth d gets as many make-up stages as the deepest tap
# lies below it, then the tap driver halfway back.
set stages [expr {int($::env(CLOCK_CHAIN_STAGES))}]
set register_nets {}
dict for {tap item} $tap_inputs {
  lassign $item net depth y tap_x
  if {$tap_x eq ""} { set tap_x $driver_x }
  set makeup [expr {$deepest - $depth}]
  # Every tap but the strip's may wait for it with CLOCK_STRIP_LEAD more
  # make-up stages (config.mk gives the reason for its value).
  if {![string match strip_* $tap]} { incr makeup $::env(CLOCK_STRIP_LEAD) }
  set x $spine_x
  for {set stage 1} {$stage <= $makeup} {incr stage} {
    set x [expr {$x == $spine_x ? $turn_x : $spine_x}]
    set net [trunk_buffer clock_makeup_${tap}_$stage $trunk_master $x $y $net]
  }
  set net [trunk_buffer clock_tap_$tap $trunk_master $tap_x $y $net]
  if {[dict exists $partition_pins $tap]} {
    [dict get $partition_pins $tap] connect $net
  }
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set net [trunk_buffer clock_chain_${tap}_$stage $chain_master \
      [expr {$tap_x - 1.0 * $stage}] $y $net]
  }
  if {[dict exists $taps $tap]} {
    foreach iterm [dict get $taps $tap] { $iterm connect $net }
  }
  lappend register_nets [$net getName]
  puts [format "clock: tap %-5s depth %d, %3d sinks, chain of %d" $tap $depth \
    [expr {[dict exists $taps $tap] ? [llength [dict get $taps $tap]] : 0}] $stages]
}
global_connect

# The trunk keeps to the two top layers. Its cells are kept from the repair
# steps once the taps are tuned.
set trunk_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^clock_(trunk|makeup|tap)_} [$inst getName]]} continue
  lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
}
set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) [get_nets $trunk_nets]

# ---------------------------------------------------------------------------
# Leaf trees
# ---------------------------------------------------------------------------
# The tree builder gets the chains' outputs, the gated nets of both clocks
# and the APB clock, and leaves the trunk as it is.
set leaf_nets $register_nets
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend leaf_nets [$gated getName] }
}
lappend leaf_nets [[[$block findBTerm pclk] getNet] getName]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$leaf_nets}"
puts "clock: [llength $leaf_nets] nets left to the tree builder"
