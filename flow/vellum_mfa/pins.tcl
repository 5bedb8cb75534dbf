# ---------------------------------------------------------------------------
# pins.tcl : pin sides and spans of the top
# ---------------------------------------------------------------------------
# Line pins of port p lie on the west edge and slot switch pins on the east
# edge, each within the height of partition p. Everything else is on the
# south edge, beside the strip. The clock enters at the middle of the south
# edge, under the column.

source $::env(FLOW_COMMON)/floorplan_util.tcl
source $::env(FLOW_COMMON)/pin_util.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set ports [insts_of_master mfa_port {g_port\\?\[(\d+)\\?\]\.u_port$}]
set count [llength $ports]

# Bits of port p in a packed bus, the bus being split evenly over the ports.
proc slice {base port count} {
  set width [expr {[llength [get_ports "$base\[*\]"]] / $count}]
  set names {}
  for {set bit [expr {$width * $port}]} {$bit < $width * ($port + 1)} {incr bit} {
    lappend names [format {%s[%d]} $base $bit]
  }
  return $names
}

# ---------------------------------------------------------------------------
# West and east edges, by partition
# ---------------------------------------------------------------------------
set placed {}
foreach inst $ports {
  regexp {\[(\d+)\\?\]} [$inst getName] -> port
  set box [$inst getBBox]
  set span [format {%.3f-%.3f} [dbu_to_um [$box yMin]] [dbu_to_um [$box yMax]]]

  set line [concat [slice line_data $port $count] \
    [format {line_valid[%d]} $port] [format {line_sof[%d]} $port]]
  set_io_pin_constraint -pin_names $line -region left:$span
  pin_group [slice line_data $port $count]

  set tdm [concat \
    [slice tdm_data $port $count] \
    [format {tdm_valid[%d]} $port] [format {tdm_sof[%d]} $port] \
    [slice tdm_slot $port $count] [slice tdm_trib $port $count] \
    [slice tdm_class $port $count] \
    [format {tdm_jc_valid[%d]} $port] [format {tdm_jc_err[%d]} $port] \
    [slice tdm_jc_slot $port $count] [slice tdm_jc_trib $port $count] [slice tdm_jc_cm $port $count]]
  set_io_pin_constraint -pin_names $tdm -region right:$span
  pin_group [slice tdm_data $port $count]

  puts "pins: port $port, [llength $line] west and [llength $tdm] east within $span um"
  lappend placed {*}$line {*}$tdm
}

set line_ports [llength [get_ports {line_*}]]
set tdm_ports  [llength [get_ports {tdm_*}]]
if {[llength $placed] != $line_ports + $tdm_ports} {
  utl::error FLW 950 "pins: [llength $placed] line and slot switch pins assigned, of [expr {$line_ports + $tdm_ports}]"
}

# ---------------------------------------------------------------------------
# South edge
# ---------------------------------------------------------------------------
set clock_x [expr {([dbu_to_um [$die xMin]] + [dbu_to_um [$die xMax]]) / 2.0}]
place_pin -pin_name core_clk -layer $::env(IO_PLACER_V) -location [list $clock_x 0] \
  -pin_size {0.024 0.240} -force_to_die_boundary
lappend placed core_clk

pin_edge bottom [ports_except $placed]
pin_group [ports_by_index {apb_paddr[*]}]
pin_group [ports_by_index {apb_pwdata[*]}]
pin_group [ports_by_index {apb_prdata[*]}]
