# ---------------------------------------------------------------------------
# floorplan_util.tcl : macro queries, placement and row keep-outs
# ---------------------------------------------------------------------------

proc dbu_to_um {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc um_to_dbu {value} {
  expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Instances of one master whose names match the pattern. With a capture
# group in the pattern they are ordered by its number, else by name.
proc insts_of_master {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [$inst getName]
    if {![regexp -- $pattern $name -> key]} {
      if {![regexp -- $pattern $name]} continue
      set key $name
    }
    lappend found [list $key $inst]
  }
  set sort [expr {[string is integer -strict [lindex $found 0 0]] ? "-integer" : "-dictionary"}]
  lmap entry [lsort $sort -index 0 $found] { lindex $entry 1 }
}

# Place a macro with its lower-left corner on the placement grid at or above
# and right of (x, y), and lock it there. place_macro moves the macro onto
# its own track grid, which can fall short of the corner asked for or push
# the macro out of the core, so the corner is stepped until it fits.
proc place_sram {inst x y orient} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [dbu_to_um [$site getWidth]]
  set row_height [dbu_to_um [$site getHeight]]
  set core_lx [dbu_to_um [$core xMin]]
  set core_ly [dbu_to_um [$core yMin]]
  set core_ux [dbu_to_um [$core xMax]]
  set core_uy [dbu_to_um [$core yMax]]

  if {$orient ni {R0 R180 MX MY}} {
    utl::error FLW 910 "[$inst getName]: orientation $orient would turn the SRAM by 90 degrees"
  }
  set grid_x [expr {$core_lx + ceil(($x - $core_lx) / $site_width - 1e-6) * $site_width}]
  set grid_y [expr {$core_ly + ceil(($y - $core_ly) / $row_height - 1e-6) * $row_height}]
  for {set step 0} {$step < 40} {incr step} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $grid_x $grid_y] -orientation $orient
    set box [$inst getBBox]
    set moved 0
    if {[dbu_to_um [$box xMax]] > $core_ux + 1e-6} {
      set grid_x [expr {$grid_x - $site_width}]
      incr moved
    } elseif {[dbu_to_um [$box xMin]] < $x - 1e-6} {
      set grid_x [expr {$grid_x + $site_width}]
      incr moved
    }
    if {[dbu_to_um [$box yMax]] > $core_uy + 1e-6} {
      set grid_y [expr {$grid_y - $row_height}]
      incr moved
    } elseif {[dbu_to_um [$box yMin]] < min($y, $core_uy - [dbu_to_um [$box dy]] - $row_height) - 1e-6} {
      set grid_y [expr {$grid_y + $row_height}]
      incr moved
    }
    if {!$moved} break
  }
  if {$moved} {
    utl::error FLW 911 "[$inst getName] finds no place on the grid near ($x, $y)"
  }
  $inst setPlacementStatus LOCKED

  puts [format "floorplan: %-44s %-4s at (%.3f, %.3f)" [$inst getName] $orient \
    [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]]]
  return [list [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
}

# Hard placement blockage over every stretch of row, beside or between
# macros, that is narrower than min_width (um). Such stretches get no tap,
# and a cell placed there would be out of reach of one.
proc block_narrow_rows {halo min_width} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set halo [um_to_dbu $halo]
  set min_width [um_to_dbu $min_width]

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
  }

  set stretches {}
  for {set y [$core yMin]} {$y + $row_height <= [$core yMax]} {incr y $row_height} {
    set taken {}
    foreach box $macros {
      if {[$box yMax] + $halo <= $y || [$box yMin] - $halo >= $y + $row_height} continue
      lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
    }
    set x [$core xMin]
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span start end
      if {$start > $x && $start - $x < $min_width} { lappend stretches [list $x $y $start] }
      set x [expr {max($x, $end)}]
    }
    if {$x < [$core xMax] && [$core xMax] - $x < $min_width && [llength $taken]} {
      lappend stretches [list $x $y [$core xMax]]
    }
  }

  # rows with the same stretch join into one blockage
  set merged {}
  foreach stretch $stretches {
    lassign $stretch x1 y x2
    set key "$x1,$x2"
    if {[dict exists $merged $key] && [lindex [dict get $merged $key] end 1] == $y} {
      set boxes [dict get $merged $key]
      lset boxes end 1 [expr {$y + $row_height}]
      dict set merged $key $boxes
    } else {
      dict lappend merged $key [list $y [expr {$y + $row_height}]]
    }
  }
  set count 0
  dict for {key spans} $merged {
    lassign [split $key ,] x1 x2
    foreach span $spans {
      lassign $span y1 y2
      odb::dbBlockage_create $block $x1 $y1 $x2 $y2
      puts [format "floorplan: keep-out (%.3f %.3f) - (%.3f %.3f), row stretch under %.1f um" \
        [dbu_to_um $x1] [dbu_to_um $y1] [dbu_to_um $x2] [dbu_to_um $y2] [dbu_to_um $min_width]]
      incr count
    }
  }
  puts "floorplan: $count keep-outs over narrow rows"
}
