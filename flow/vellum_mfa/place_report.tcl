# ---------------------------------------------------------------------------
# place_report.tcl : floorplan figures of the placed top
# ---------------------------------------------------------------------------

source $::env(FLOW_COMMON)/floorplan_util.tcl

read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

set block [ord::get_db_block]
set core  [$block getCoreArea]
set failures 0

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
set ports [insts_of_master mfa_port {g_port\\?\[(\d+)\\?\]\.u_port$}]
foreach inst $ports {
  set box [$inst getBBox]
  puts [format "place: %-20s %-3s %-7s (%.3f %.3f) - (%.3f %.3f)" [$inst getName] \
    [$inst getOrient] [$inst getPlacementStatus] [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] \
    [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
  if {[$inst getOrient] ne "R0" || ![$inst isFixed]} { incr failures }
}

# ---------------------------------------------------------------------------
# Strip and channels
# ---------------------------------------------------------------------------
# Cell area (taps included) over the free area of each band of the die.
proc band_use {y1 y2} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < $y1 || $y >= $y2} continue
    set area [expr {$area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  }
  set free [expr {[dbu_to_um [expr {[$core xMax] - [$core xMin]}]] * [dbu_to_um [expr {$y2 - $y1}]]}]
  foreach inst $::ports {
    set box [$inst getBBox]
    set top [expr {min($y2, [$box yMax])}]
    set bottom [expr {max($y1, [$box yMin])}]
    if {$top > $bottom} {
      set free [expr {$free - [dbu_to_um [expr {[$box xMax] - [$box xMin]}]] * [dbu_to_um [expr {$top - $bottom}]]}]
    }
  }
  list $area $free
}

set strip_top [[[lindex $ports 0] getBBox] yMin]
lassign [band_use [$core yMin] $strip_top] area free
puts [format "place: strip     %.3f um high, cells %.1f um2 of %.1f um2, utilization %.1f%%" \
  [dbu_to_um [expr {$strip_top - [$core yMin]}]] $area $free [expr {100.0 * $area / $free}]]

foreach inst $ports {
  regexp {\[(\d+)\\?\]} [$inst getName] -> port
  set y1 [[$inst getBBox] yMin]
  set y2 [[$inst getBBox] yMax]
  lassign [band_use $y1 $y2] area free
  puts [format "place: sides %s   cells %.1f um2 of %.1f um2, utilization %.1f%%" $port $area $free \
    [expr {100.0 * $area / $free}]]
}

# ---------------------------------------------------------------------------
# Feed regions
# ---------------------------------------------------------------------------
# A region may have several boxes (the port columns have one at each die
# edge beside each partition); a cell is in the region when it lies inside
# one of them.
foreach region [$block getRegions] {
  set boxes [$region getBoundaries]
  set outside 0
  set count 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr count
      set cell [$inst getBBox]
      set inside 0
      foreach box $boxes {
        if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] &&
            [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} { set inside 1; break }
      }
      if {!$inside} { incr outside }
    }
  }
  set box [lindex $boxes 0]
  lassign [band_use [$box yMin] [$box yMax]] area free
  puts [format "place: %-8s %4d cells in %d boxes, %d outside, band cells %.1f um2 of %.1f um2, utilization %.1f%%" \
    [$region getName] $count [llength $boxes] $outside $area $free [expr {100.0 * $area / $free}]]
  if {$outside} { incr failures }
}

if {$failures} {
  utl::error FLW 960 "place: $failures partitions or feed regions are out of plan"
}
