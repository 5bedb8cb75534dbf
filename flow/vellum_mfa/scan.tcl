# ---------------------------------------------------------------------------
# scan.tcl : top scan flops and chains by clock and band
# ---------------------------------------------------------------------------
source $::env(FLOW_COMMON)/scan.tcl

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------
# Synchronizer stages keep their plain flops and stay out of every chain, so
# that no chain can end on a first stage. The reset synchronizers have an
# asynchronous clear and no scan twin in the kit.
proc top_scan_swap {enable_port exclude} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $enable_port]
  set swapped 0
  set kept {}
  set left {}

  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFF|DHL|DLL)} $name]} continue
    if {[regexp $exclude [$inst getName]]} {
      lappend kept [$inst getName]
      continue
    }
    set twin [scan_twin $name]
    if {$twin eq ""} { lappend left "[$inst getName] ($name)"; continue }
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} { lappend left "[$inst getName] ($twin missing)"; continue }

    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin_master $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable
    if {$status ne "NONE"} {
      $scan setLocation {*}$location
      $scan setOrient $orient
      $scan setPlacementStatus $status
    }
    incr swapped
  }

  puts "scan: $swapped flops swapped for scan flops, [llength $kept] synchronizer flops kept"
  foreach name $kept { puts "scan: kept out of the chains: $name" }
  if {[llength $left]} {
    foreach entry $left { puts "scan: no scan twin for $entry" }
    utl::error FLW 970 "scan: [llength $left] flops have no scan twin"
  }
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------
# The top's flops lie in the south strip and in the channels up the column,
# band by band. Every band is cut by x into one group for each chain, and a
# chain climbs the column through the west half of its groups and comes back
# down through the east half. Each chain thus starts and ends in the strip,
# beside its scan ports, and no hop is longer than one partition pitch.
proc partition_tops {} {
  set tops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend tops [[$inst getBBox] yMax] }
  }
  lsort -integer $tops
}

proc band_of {y tops} {
  set band 0
  foreach top $tops {
    if {$y >= $top} { incr band }
  }
  return $band
}

proc top_scan_stitch {clock first chains max_length} {
  set names [dict create]
  foreach cell [get_cells [all_registers -clock $clock -edge_triggered]] {
    dict set names [string map {\\ ""} [get_full_name $cell]] 1
  }
  set flops {}
  foreach inst [scan_flops] {
    if {[dict exists $names [string map {\\ ""} [$inst getName]]]} { lappend flops $inst }
  }
  set total [llength $flops]
  if {$total == 0} { utl::error FLW 971 "scan: no scan flops on $clock" }

  set tops [partition_tops]
  set bands [dict create]
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend bands [band_of $y $tops] [list $x $y $inst]
  }
  set band_list [lsort -integer [dict keys $bands]]

  # groups of every band, west to east
  set up [dict create]
  set down [dict create]
  foreach band $band_list {
    set cells [lsort -integer -index 0 [dict get $bands $band]]
    set size [expr {([llength $cells] + $chains - 1) / $chains}]
    for {set chain 0} {$chain < $chains} {incr chain} {
      set group [lrange $cells [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
      set half [expr {([llength $group] + 1) / 2}]
      dict set up $chain $band [lrange $group 0 [expr {$half - 1}]]
      dict set down $chain $band [lsort -integer -decreasing -index 0 [lrange $group $half end]]
    }
  }

  set report {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set order {}
    foreach band $band_list {
      foreach entry [dict get $up $chain $band] { lappend order [lindex $entry 2] }
    }
    foreach band [lreverse $band_list] {
      foreach entry [dict get $down $chain $band] { lappend order [lindex $entry 2] }
    }
    if {![llength $order]} continue
    if {[llength $order] > $max_length} {
      utl::error FLW 972 "scan: chain [expr {$first + $chain}] has [llength $order] flops, over $max_length"
    }

    set port [expr {$first + $chain}]
    set previous [port_net "$::env(SCAN_IN_PORT)\[$port\]"]
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set previous [output_net $inst QN]
    }
    scan_drive_port "$::env(SCAN_OUT_PORT)\[$port\]" $previous
    lappend report [list $port [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  }

  foreach entry $report {
    lassign $entry port count head tail
    puts [format "scan: chain %3d  %-9s %4d flops  %s .. %s" $port $clock $count $head $tail]
  }
  puts "scan: $total flops on $clock in [llength $report] chains over [llength $band_list] bands"
}
