# ---------------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching by location
# ---------------------------------------------------------------------------
# The kit's scan flops (SDFH, SDFL) have no asynchronous reset and only an
# inverted output QN, as the plain DFFHQN flops have, so a flop is replaced
# by its scan twin of the same drive and threshold without other change.
# Each chain then inverts at every flop.

proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    return SDF${edge}x${drive}_$suffix
  }
  return ""
}

proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return $found
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 920 "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------
proc scan_swap {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $enable_port]
  set swapped 0
  set left {}

  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFF|DHL|DLL)} $name]} continue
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

  puts "scan: $swapped flops swapped for scan flops"
  if {[llength $left]} {
    foreach entry $left { puts "scan: no scan twin for $entry" }
    utl::error FLW 921 "scan: [llength $left] flops have no scan twin"
  }
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------
# Flops are cut into one vertical strip per chain, with equal counts. Each
# chain runs down the west half of its strip and back up the east half, so
# that it starts and ends near the north edge, where the scan ports are.
proc scan_stitch {clock in_port out_port chains max_length} {
  set block [ord::get_db_block]
  set flops [scan_flops]
  set total [llength $flops]
  if {$total == 0} { utl::error FLW 922 "scan: no scan flops to stitch" }

  set clocked [get_cells [all_registers -clock $clock -edge_triggered]]
  set names [dict create]
  foreach cell $clocked { dict set names [string map {\\ ""} [get_full_name $cell]] 1 }
  foreach inst $flops {
    if {![dict exists $names [string map {\\ ""} [$inst getName]]]} {
      utl::error FLW 923 "scan: [$inst getName] is not clocked by $clock"
    }
  }

  set length [expr {($total + $chains - 1) / $chains}]
  if {$length > $max_length} {
    utl::error FLW 924 "scan: $total flops need chains of $length, over $max_length"
  }

  set by_x [lsort -integer -index 0 [lmap inst $flops {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst
  }]]

  set report {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $by_x [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    if {![llength $strip]} break
    set half [expr {([llength $strip] + 1) / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set up   [lsort -integer -increasing -index 1 [lrange $strip $half end]]
    set order [lmap entry [concat $down $up] { lindex $entry 2 }]

    set previous [port_net "$in_port\[$chain\]"]
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set previous [output_net $inst QN]
    }
    scan_drive_port "$out_port\[$chain\]" $previous
    lappend report [list $chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  }

  foreach entry $report {
    lassign $entry chain count first last
    puts [format "scan: chain %2d  %4d flops  %s .. %s" $chain $count $first $last]
  }
  puts "scan: $total flops in [llength $report] chains of at most $length"
}

# The scan output port leaves its tie cell for the last flop of the chain.
proc scan_drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 925 "scan: no port $name" }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead_tie $old
  }
  $bterm connect $net
}

proc remove_dead_tie {net} {
  if {[llength [$net getBTerms]]} return
  set iterms [$net getITerms]
  foreach iterm $iterms {
    if {![$iterm isOutputSignal]} return
  }
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[regexp {^TIE} [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}
