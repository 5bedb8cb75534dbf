# ---------------------------------------------------------------------------
# power_loads.tcl : power of one level at each load, and its IR map
# ---------------------------------------------------------------------------

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis of the top's mesh (PSM-0021). They take the values of the
# platform's extraction rules.
foreach {layer resistance} {M8 8.4e-3 M9 8.9e-3} {
  if {[[ord::get_db_tech] findLayer $layer] ne "NULL"} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1.47030E-01
  }
}
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# loads
# The full load is read last, so that the drop analysis below sees it.
foreach load $::env(POWER_LOADS) {
  read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF_$load)
  puts "power_load: $load"
  report_power -digits 6
  puts "power_load_end: $load"
}

# static drop at the last load
if {[info exists ::env(POWER_VOLTAGE_FILE)]} {
  set_pdnsim_net_voltage -net $::env(POWER_NET) -voltage $::env(POWER_SUPPLY_V)
  analyze_power_grid -net $::env(POWER_NET) -voltage_file $::env(POWER_VOLTAGE_FILE)
}
