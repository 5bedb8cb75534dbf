# ---------------------------------------------------------------------------
# pins.tcl : pin sides and spans of the top
# ---------------------------------------------------------------------------
# Line pins of port p lie on the west edge and slot switch pins on the east
# edge, beside the pins of partition p. Everything else is on the
# south edge, beside the strip, but for the clock.

source $::env(FLOW_COMMON)/floorplan_util.tcl
source $::env(FLOW_COMMON)/pin_util.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set ports [insts_of_master mfa_port {g_port\\?\[(\d+)\\?\]\.u_port$}]

# ---------------------------------------------------------------------------
# West and east edges, by partition
# ---------------------------------------------------------------------------
# Each line and slot switch pin lies on its die edge at the height of the
# partition pin that it is wired to, so that every wire crosses the side
# channel straight and none runs along it.
set placed {}
foreach inst $ports {
  regexp {\[(\d+)\\?\]} [$inst getName] -> port
  set origin_y [dbu_to_um [lindex [$inst getLocation] 1]]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} continue
    set name [[lindex [$net getBTerms] 0] getName]
    if {[string match line_* $name]} {
      set x [dbu_to_um [$die xMin]]
      incr west
    } elseif {[string match tdm_* $name]} {
      set x [dbu_to_um [$die xMax]]
      incr east
    } else {
      continue
    }
    set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set y [expr {$origin_y + [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    place_pin -pin_name $name -layer $::env(IO_PLACER_H) -location [list $x $y] \
      -pin_size {0.240 0.024} -force_to_die_boundary
    lappend placed $name
  }
  puts "pins: port $port, $west west and $east east at the heights of its own pins"
}

set line_ports [llength [get_ports {line_*}]]
set tdm_ports  [llength [get_ports {tdm_*}]]
if {[llength $placed] != $line_ports + $tdm_ports} {
  utl::error FLW 950 "pins: [llength $placed] line and slot switch pins assigned, of [expr {$line_ports + $tdm_ports}]"
}

# ---------------------------------------------------------------------------
# South edge
# ---------------------------------------------------------------------------
# The clock enters on the west edge at the middle channel of the column,
# where the trunk starts, clear of the line pins beside the partitions.
set entry [lindex $ports [expr {[llength $ports] / 2 - 1}]]
set above [lindex $ports [expr {[llength $ports] / 2}]]
set clock_y [dbu_to_um [expr {([[$entry getBBox] yMax] + [[$above getBBox] yMin]) / 2}]]
place_pin -pin_name core_clk -layer $::env(IO_PLACER_H) -location [list [dbu_to_um [$die xMin]] $clock_y] \
  -pin_size {0.240 0.024} -force_to_die_boundary
lappend placed core_clk

# South pins are spread evenly, the APB side over the west third of the edge
# and the system references, the core reset and test access over the rest,
# so that none crowd into a corner. Each scan input stands beside the output
# of its chain.
proc spread {names x1 x2 keep_out} {
  lassign $keep_out skip_lx skip_ux
  set length [expr {$x2 - $x1 - ($skip_ux - $skip_lx)}]
  set step [expr {$length / [llength $names]}]
  set x [expr {$x1 + $step / 2.0}]
  foreach name $names {
    if {$x > $skip_lx && $x < $skip_ux} { set x [expr {$x + $skip_ux - $skip_lx}] }
    place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [list $x 0] \
      -pin_size {0.024 0.240} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  puts [format "pins: %d on the bottom edge, %.3f um apart from %.3f to %.3f um" \
    [llength $names] $step $x1 $x2]
}

set die_lx [dbu_to_um [$die xMin]]
set die_ux [dbu_to_um [$die xMax]]
set split [expr {$die_lx + ($die_ux - $die_lx) / 3.0}]

set apb [ports_by_index {apb_* pclk presetn irq}]
spread $apb [expr {$die_lx + 1.0}] [expr {$split - 1.0}] {0 0}

set test [ports_by_index {sys_fp sys_mfp core_rst_n}]
foreach chain [lsort -integer [lmap name [ports_by_index {scan_in[*]}] { regsub {.*\[(\d+)\]} $name {\1} }]] {
  lappend test "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend test {*}[ports_by_index {scan_en test_mode}]
spread $test [expr {$split + 1.0}] [expr {$die_ux - 1.0}] {0 0}
lappend placed {*}$apb {*}$test

set rest {}
foreach name [ports_except $placed] {
  if {[[[$block findBTerm $name] getNet] getSigType] ni {POWER GROUND}} { lappend rest $name }
}
if {[llength $rest]} {
  utl::error FLW 951 "pins: no side given to [join $rest {, }]"
}
