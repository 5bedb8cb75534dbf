# ---------------------------------------------------------------------------
# pdn.tcl : M1 to M6 supply grid of the line-port partition
# ---------------------------------------------------------------------------
# Upright SRAMs carry their supply on M4 stripes that run east-west, so the
# vertical M5 straps cross them and drop vias onto every stripe. M6 straps
# run east-west above and form the supply pins that the top reaches from M7.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M6

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# straps
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 \
  -pitch $::env(PDN_M5_PITCH) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
  -pitch $::env(PDN_M6_PITCH) -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $srams [$master getName]] < 0} {
    lappend srams [$master getName]
  }
}

set halo $::env(MACRO_HALO)
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams \
  -orient {R0 R180 MX MY} -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}
