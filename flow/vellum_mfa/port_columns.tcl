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
# the slot switch outputs that the partition ties low (the SDC holds them at
# 0), and they stay bare, as the tree stage leaves them: buffered, their
# nets met inside the partition, and the trace of the top's GDS read each
# group of them as a short (run 31).
set members 0
set bare 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(line|tdm)_} [$bterm getName]]} continue
  set net [$bterm getNet]
  set buffers [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    expr {[[$inst getMaster] isBlock] ? [continue] : $inst}
  }]
  if {![llength $buffers]} {
    incr bare
    continue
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
if {$members + $bare != $expected} {
  utl::error FLW 991 "port_columns: $members port buffers in the columns and $bare bare ports, of $expected ports"
}
puts "columns: $bare constant slot switch outputs left bare"
puts [format "columns: %d port buffers held to %d column boxes of %.3f um" $members \
  [expr {2 * [llength $ports]}] [dbu_to_um $column]]

# The port nets are kept from the placer's own buffering too: it had put a
# chain of buffers between the sys_mfp pin and its port buffer, which was
# then placed 150 um away (run 31).
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { $net setDoNotTouch 1 }
}
