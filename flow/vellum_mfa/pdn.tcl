# ---------------------------------------------------------------------------
# pdn.tcl : top supply grid from M1 to the M9 bump mesh
# ---------------------------------------------------------------------------
# The strip and channels have their own rails and M5, M6 straps. M7 straps
# run the full height of the die and land on the partitions' M6 supply pins.
# M8 and M9 form the mesh under the bumps.

source $::env(FLOW_COMMON)/floorplan_util.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Offset of the first strap of a mesh layer, to its centre line, so that a
# strap lies a quarter pitch either side of every bump centre. Both rails
# then have two straps under every pad, whichever comes first. Bumps are
# centred on the die.
proc bump_offset {low high width pitch} {
  set bump_pitch $::env(TOP_BUMP_PITCH)
  set bumps [expr {max(1, round(($high - $low) / $bump_pitch))}]
  set first_bump [expr {($low + $high) / 2.0 - $bump_pitch * ($bumps - 1) / 2.0}]
  set half [expr {$pitch / 2.0}]
  set offset [expr {$first_bump + $pitch / 4.0 - $low}]
  set offset [expr {$offset - floor($offset / $half) * $half}]
  if {$offset < $width / 2.0} { set offset [expr {$offset + $half}] }
  return $offset
}

set die [[ord::get_db_block] getDieArea]
set die_lx [dbu_to_um [$die xMin]]
set die_ly [dbu_to_um [$die yMin]]
set die_ux [dbu_to_um [$die xMax]]
set die_uy [dbu_to_um [$die yMax]]

# ---------------------------------------------------------------------------
# Strip, channels and mesh
# ---------------------------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# strap  layer  width  spacing  pitch
# The first M5 pair stands 1.3 um in from the west edge: at 0.3 um its via
# stacks' M4 pads came within 8 nm of the ends of the line pins on M4, and
# the router left 19 corner-spacing and 19 end-of-line markers there, the
# only ones of run 31's first route.
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 1.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $::env(PDN_M7_WIDTH) \
  -spacing [expr {$::env(PDN_M7_PITCH) / 2.0 - $::env(PDN_M7_WIDTH)}] \
  -pitch $::env(PDN_M7_PITCH) -offset $::env(PDN_M7_OFFSET)

set m8_width $::env(PDN_MESH_WIDTH)
set m8_pitch $::env(PDN_MESH_PITCH)
add_pdn_stripe -grid top -layer M8 -width $m8_width \
  -spacing [expr {$m8_pitch / 2.0 - $m8_width}] -pitch $m8_pitch \
  -offset [bump_offset $die_ly $die_uy $m8_width $m8_pitch]
add_pdn_stripe -grid top -layer M9 -width $m8_width \
  -spacing [expr {$m8_pitch / 2.0 - $m8_width}] -pitch $m8_pitch \
  -offset [bump_offset $die_lx $die_ux $m8_width $m8_pitch]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Vias at the default pitch break the cut spacing on V6 and on V8.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
# The partitions' M6 pins join the M7 straps that pass over them. The halo
# keeps the strip's M5 and M6 straps off the partitions.
set halo $::env(MACRO_HALO)
define_pdn_grid -name partition -voltage_domains CORE -macro -cells mfa_port \
  -orient {R0 MX} -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
