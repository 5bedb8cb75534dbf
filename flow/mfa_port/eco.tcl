# ---------------------------------------------------------------------------
# eco.tcl : last timing and slew repair on the routed database
# ---------------------------------------------------------------------------
# Environment: ECO_DB_IN, ECO_DB_OUT, ECO_SDC, SLOW_LIBS, FAST_LIBS,
# PLATFORM_DIR, RC_FILE, REPORTS; ECO_SPEF_DIR to time with the sign-off
# parasitics (slow.spef and fast.spef) in place of a fresh extraction.

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB_IN)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# parasitics
proc eco_parasitics {} {
  if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
    }
  } else {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  }
}

proc eco_summary {label} {
  set line [format "%-8s wns %7.1f ps  tns %9.1f ps  hold %7.1f ps" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
  puts "eco: $line"
  set summary [open $::env(REPORTS)/eco_summary.txt a]
  puts $summary $line
  close $summary
}

eco_parasitics
eco_summary before

# Slew of the test ports' trees is reported with their case analysis
# lifted, as sign-off reports it, and then held again at the functional
# values.
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/before.electrical.txt
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_checks -path_delay min -group_path_count 20 -format end > $::env(REPORTS)/before.hold.txt
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS)/before.setup.txt

# state before the edits
set block [ord::get_db_block]
array set cell_before {}
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  return [lsort $pins]
}
array set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins_before([$net getName]) [net_pins $net]
}

# repair
remove_fillers
global_route -start_incremental

# Outputs held constant by the RTL (the slot switch's tied slot bits) leave
# synthesis as one tie cell whose net reaches every such port. The top
# drives each of those ports onto a net of its own, so in the merged GDS the
# partition's one net joins them (the top's LVS shorts of run 34). Each port
# after the first gets a tie cell of its own, placed at its pin, on a net
# named after the port.
proc split_tied_ports {block} {
  set split 0
  set core [$block getCoreArea]
  foreach net [$block getNets] {
    set bterms [$net getBTerms]
    if {[llength $bterms] < 2} continue
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    if {[llength $drivers] != 1} continue
    set driver [lindex $drivers 0]
    set master [[$driver getInst] getMaster]
    if {![regexp {^TIE} [$master getName]]} continue
    set out [[$driver getMTerm] getName]
    foreach bterm $bterms {
      set port [$bterm getName]
      if {$port eq [$net getName]} continue
      $bterm disconnect
      set port_net [odb::dbNet_create $block $port]
      $bterm connect $port_net
      set tie [odb::dbInst_create $block $master "tie_[regsub -all {[^A-Za-z0-9]} $port _]"]
      [$tie findITerm $out] connect $port_net
      set box [$bterm getBBox]
      set x [expr {min([$core xMax] - [$master getWidth], max([$core xMin], [$box xCenter] - [$master getWidth] / 2))}]
      set y [expr {min([$core yMax] - [$master getHeight], max([$core yMin], [$box yCenter] - [$master getHeight] / 2))}]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      incr split
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_connect
  puts "eco: $split tied ports given tie cells of their own"
  return $split
}
split_tied_ports $block
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -case_ports -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Only new and resized cells move: every unchanged cell is locked while
# the rows are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists cell_before($name)]} continue
  if {[lindex $cell_before($name) 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Wires of every net whose pins changed or moved are taken out, so that
# the router builds them again.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
  if {!$changed} {
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set before $cell_before([$inst getName])
      if {[lindex $before 1] ne [$inst getLocation] || [lindex $before 0] ne [[$inst getMaster] getName]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [array size cell_before]}] cells added, $touched nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# result
write_db $::env(ECO_DB_OUT)

eco_parasitics
eco_summary after
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/after.electrical.txt
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_checks -path_delay min -group_path_count 20 -format end > $::env(REPORTS)/after.hold.txt
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS)/after.setup.txt
