# ---------------------------------------------------------------------------
# port_group.tcl : groups of the port columns, the strip and the channels
# ---------------------------------------------------------------------------
# Only the group's members may stand in the side columns (port_columns.tcl).
# A buffer that a repair step puts on a port buffer's net, such as a hold
# buffer on a line input, would be legalized into a channel 50 um away and
# wired back along the side channel; it joins the group instead, so that it
# stays in the column beside the port. Called before each legalization.
proc join_port_columns {} {
  set block [ord::get_db_block]
  set group [$block findGroup port_columns]
  if {$group eq "NULL"} {
    utl::error FLW 992 "port_columns: no group port_columns in the database"
  }
  set joined 0
  for {set round 0} {$round < 8} {incr round} {
    set added 0
    foreach member [$group getInsts] {
      foreach iterm [$member getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {$inst eq $member || [[$inst getMaster] isBlock]} continue
          if {[$inst getGroup] ne "NULL" || [$inst getRegion] ne "NULL"} continue
          if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
          $group addInst $inst
          incr added
        }
      }
    }
    incr joined $added
    if {!$added} break
  }
  puts "columns: $joined buffers on port nets joined the port columns, [llength [$group getInsts]] members"
  return $joined
}

# Once global placement is done, each port buffer is set beside its pin.
# Kept from the buffer removal, the buffers of the south edge's ports were
# left where global placement put them, up to 130 um from their pins, and
# the placement repair then drove those wires through up to nine buffers
# (run 31's first placement: WNS -2.5 ns). The buffers in the columns are
# freed for sizing, and the region holds them there. The others keep
# dont_touch, since the timing repair moves cells and had moved the sys_mfp
# buffer 150 um from its pin (run 31).
#
# The south edge's buffers also join the group of the strip box they are
# set in. Belonging to no group, they were set beside their pins here and
# then legalized out of the strip's boxes into channel 0, 130 um north of
# their pins and about 100 um from their loads (runs 32 to 38); the top's
# timing view lumped those 35 fF wires into its APB pins' capacitance, and
# read their hold at SS up to 17.9 ps better than the netlist (run 38).
proc free_port_columns {} {
  set block [ord::get_db_block]
  set group [$block findGroup port_columns]
  if {$group eq "NULL"} {
    utl::error FLW 992 "port_columns: no group port_columns in the database"
  }
  set core [$block getCoreArea]
  set freed 0
  set held 0
  set strip 0
  set loose {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    $net setDoNotTouch 0
    set pin [$bterm getBBox]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ![regexp {^BUF} [$master getName]] || ![$inst isDoNotTouch]} continue
      set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
      set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
      set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
      $inst setLocation $x $y
      if {[$inst getGroup] ne "NULL"} {
        $inst setDoNotTouch 0
        incr freed
      } else {
        if {[join_group_at $inst]} {
          incr strip
        } else {
          lappend loose [$inst getName]
        }
        incr held
      }
    }
  }
  puts "columns: [expr {$freed + $held}] port buffers set beside their pins, $freed of them in the columns and free for sizing"
  puts "columns: $held port buffers outside the columns stay beside their pins, unsized (dont_touch); $strip joined a strip box's group"
  if {[llength $loose]} {
    utl::error FLW 993 "port_columns: [llength $loose] port buffers beside their pins stand in no group's box: [lrange $loose 0 9]"
  }
}

# ---------------------------------------------------------------------------
# Cells placed by script join the group of the box they stand in
# ---------------------------------------------------------------------------
# Legalization keeps every cell that belongs to no group out of the groups'
# boxes, inclusive ones too. The strip's two boxes cover it all but a 0.5 um
# band, so the strip's trunk node, tap drivers and chain went to that band at
# the die's corners, and the stages in front of its gates and the scan
# enable leaves went to channel 0, 100 um from the cells they serve (run 31).
# A cell that a script places into a box (the port columns aside) therefore
# joins that box's group before it is legalized.
proc group_at {x y} {
  foreach group [[ord::get_db_block] getGroups] {
    if {[$group getName] eq "port_columns" || [$group getRegion] eq "NULL"} continue
    foreach box [[$group getRegion] getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return $group }
    }
  }
  return NULL
}

proc join_group_at {inst} {
  if {[$inst getGroup] ne "NULL"} { return 0 }
  lassign [$inst getLocation] x y
  set group [group_at $x $y]
  if {$group eq "NULL"} { return 0 }
  $group addInst $inst
  return 1
}

# Every placed standard cell of no group that stands in a box joins it.
proc group_by_location {} {
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ni {PLACED}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr joined [join_group_at $inst]
  }
  if {$joined} { puts "groups: $joined cells joined the group of the box they stand in" }
}

# Legalization after a script has placed cells.
proc legalize {} {
  group_by_location
  detailed_placement
}
