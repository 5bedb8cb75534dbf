# ---------------------------------------------------------------------------
# port_columns.tcl : port buffers held to the side columns
# ---------------------------------------------------------------------------
# Run before global placement. The rows beside the partitions are cut to a
# column along each die edge (macros.tcl) for the buffers of the line and
# slot switch ports. In run 29 the placer and the repair steps filled the
# columns beside partition 0 with 2,500 other cells (gates of the strip's
# APB and configuration logic and their repair buffers), whose wires could
# only leave along the 10 um side channel, and the router left 6,500
# markers there. Here the ports are buffered first, and the columns become
# an exclusive region whose group holds only those port buffers, so every
# other cell, now and in later steps, is placed in the strip or a channel.
#
# The flow's placement step removes unprotected buffers before it places,
# so the port buffers and the port nets are kept from that by dont_touch
# until placement is done (port_columns_free.tcl), and the flow's own port
# buffering is off (DONT_BUFFER_PORTS).
source $::env(FLOW_COMMON)/floorplan_util.tcl
source $::env(FLOW_TOP)/port_group.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]

set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

# Every port buffer is kept from the buffer removal, the south edge's too.
proc port_buffers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && [regexp {^BUF} [[$inst getMaster] getName]]} { lappend found $inst }
    }
  }
  return $found
}
foreach inst [port_buffers] { $inst setDoNotTouch 1 }

# ---------------------------------------------------------------------------
# Columns
# ---------------------------------------------------------------------------
set ports [insts_of_master mfa_port {g_port\\?\[(\d+)\\?\]\.u_port$}]
set column [um_to_dbu $::env(TOP_PORT_COLUMN)]
set region [odb::dbRegion_create $block port_columns]
$region setRegionType EXCLUSIVE
foreach inst $ports {
  set box [$inst getBBox]
  odb::dbBox_create $region [$core xMin] [$box yMin] [expr {[$core xMin] + $column}] [$box yMax]
  odb::dbBox_create $region [expr {[$core xMax] - $column}] [$box yMin] [$core xMax] [$box yMax]
}
set group [odb::dbGroup_create $region port_columns]

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# Each line or slot switch port has one buffer between its pin and its
# partition pin; that buffer joins the group. The port buffering passes by
# some slot switch outputs (tdm_slot[0] among them, which the partition's
# view gives no arc); they get a buffer of the port-buffer cell here, named
# as the tree stage names the buffers of bare ports.
set members 0
set added 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(line|tdm)_} [$bterm getName]]} continue
  set net [$bterm getNet]
  set buffers [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    expr {[[$inst getMaster] isBlock] ? [continue] : $inst}
  }]
  if {![llength $buffers]} {
    set base [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_full_name [get_nets -of_objects [get_ports [$bterm getName]]]] \
      -buffer_name port_buffer_$base -net_name port_net_$base
    set net [$bterm getNet]
    set buffers [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      expr {[[$inst getMaster] isBlock] ? [continue] : $inst}
    }]
    incr added
  }
  if {[llength $buffers] != 1} {
    utl::error FLW 990 "port_columns: port [$bterm getName] has [llength $buffers] buffers, not one"
  }
  set inst [lindex $buffers 0]
  $group addInst $inst
  $inst setDoNotTouch 1
  incr members
}
set expected [expr {[llength [get_ports {line_*}]] + [llength [get_ports {tdm_*}]]}]
if {$members != $expected} {
  utl::error FLW 991 "port_columns: $members port buffers in the columns, of $expected ports"
}
puts "columns: $added ports that the port buffering passed by buffered with $::env(PORT_BUFFER_CELL)"
puts [format "columns: %d port buffers held to %d column boxes of %.3f um" $members \
  [expr {2 * [llength $ports]}] [dbu_to_um $column]]

# The port nets are kept from the placer's own buffering too: it had put a
# chain of buffers between the sys_mfp pin and its port buffer, which was
# then placed 150 um away (run 31).
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { $net setDoNotTouch 1 }
}
