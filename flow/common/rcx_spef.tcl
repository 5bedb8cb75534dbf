# ---------------------------------------------------------------------------
# rcx_spef.tcl : OpenRCX extraction of a routed DEF, with via resistance
# ---------------------------------------------------------------------------
# Run in openroad. Environment: RCX_LEFS (technology LEF first), RCX_DEF,
# RCX_RULES (the kit's extraction rules), RCX_RC (the platform's RC
# settings, read only for its via resistances), RCX_SPEF (written).
#
# The kit's technology LEF gives its cut layers no resistance, and the
# extraction rules hold wires alone, so an extraction that reads only those
# two counts every via at 0 ohm. The platform's RC settings give each cut
# layer a resistance per via (in kilo-ohm, the platform's unit); they are set
# on the cut layers here before the extraction. On the top's long data paths
# that resistance was worth up to 43 ps at SS (run 35). The router's own
# extraction leaves the vias at 0 ohm whatever the cut layers hold (the same
# SPEF with and without them, probe on run 35's final layout), so the
# repair rounds and the views time on this one.

foreach var {RCX_LEFS RCX_DEF RCX_RULES RCX_RC RCX_SPEF} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    puts "rcx: $var is not set"
    exit 1
  }
}

foreach lef $::env(RCX_LEFS) {
  read_lef $lef
}
read_def $::env(RCX_DEF)

# via resistances of the platform's RC settings
set tech [ord::get_db_tech]
set rc [open $::env(RCX_RC)]
set set_vias 0
while {[gets $rc line] >= 0} {
  if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> name kohm]} continue
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
    puts "rcx: $name of $::env(RCX_RC) is no cut layer of the technology"
    exit 1
  }
  $layer setResistance [expr {$kohm * 1000.0}]
  puts [format "rcx: %s %.2f ohm a via" $name [expr {$kohm * 1000.0}]]
  incr set_vias
}
close $rc
if {$set_vias == 0} {
  puts "rcx: $::env(RCX_RC) gives no via resistance"
  exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RCX_SPEF)
puts "rcx: [[ord::get_db_block] getName] extracted to $::env(RCX_SPEF)"
