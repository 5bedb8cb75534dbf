# ---------------------------------------------------------------------------
# macros.tcl : SRAM placement of the line-port partition
# ---------------------------------------------------------------------------
# Banks stand upright in two facing pairs, pins toward the channel of their
# pair (left bank MY, right bank R0). The 128x64 SRAMs sit in the west
# corners, pins toward the logic. SRAMs are never turned by 90 degrees.

source $::env(FLOW_COMMON)/floorplan_util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [dbu_to_um [$core xMin]]
set core_ly [dbu_to_um [$core yMin]]
set core_ux [dbu_to_um [$core xMax]]
set core_uy [dbu_to_um [$core yMax]]

set west_band [expr {$::env(MACRO_WEST_BAND)}]
set channel   [expr {$::env(MACRO_CHANNEL)}]

# ---------------------------------------------------------------------------
# Frame buffer banks
# ---------------------------------------------------------------------------
set banks [insts_of_master fakeram_256x128 {u_bank(\d+)}]
if {[llength $banks] != 4} {
  utl::error FLW 901 "expected 4 frame buffer banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width  [dbu_to_um [$bank_master getWidth]]
set bank_height [dbu_to_um [$bank_master getHeight]]

# The banks' M4 supply stripes reach their edges, so the two pairs stand
# a halo apart on each side; abutted, they break M4 spacing.
set pair_gap [expr {2.0 * $::env(MACRO_HALO)}]

set bank_y [expr {$core_ly + ($core_uy - $core_ly - $bank_height) / 2.0}]
set x [expr {$core_lx + $west_band}]
foreach {left right} $banks {
  set box [place_sram $left $x $bank_y MY]
  set box [place_sram $right [expr {[lindex $box 2] + $channel}] $bank_y R0]
  set x [expr {[lindex $box 2] + $pair_gap}]
}

set east_band [expr {$core_ux - $x + $pair_gap}]
puts "floorplan: west band [format %.2f $west_band] um, channels [format %.2f $channel] um, east band [format %.2f $east_band] um"
if {$east_band < $::env(MACRO_EAST_BAND_MIN)} {
  utl::error FLW 902 "east band of [format %.2f $east_band] um is under $::env(MACRO_EAST_BAND_MIN) um"
}

# ---------------------------------------------------------------------------
# Slot checker and overhead decoder SRAMs
# ---------------------------------------------------------------------------
set north [insts_of_master fakeram7_128x64 {u_slot_checker}]
set south [insts_of_master fakeram7_128x64 {u_overhead_decoder}]
if {[llength $north] != 1 || [llength $south] != 1} {
  utl::error FLW 903 "expected one slot checker and one overhead decoder SRAM"
}
set small_height [dbu_to_um [[[lindex $north 0] getMaster] getHeight]]
place_sram [lindex $north 0] $core_lx [expr {$core_uy - $small_height}] MY
place_sram [lindex $south 0] $core_lx $core_ly R180

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------
block_narrow_rows $::env(MACRO_HALO) $::env(MIN_ROW_WIDTH)
