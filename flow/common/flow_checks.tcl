# ---------------------------------------------------------------------------
# flow_checks.tcl : constraint, macro and supply checks of a stage
# ---------------------------------------------------------------------------
# Environment: RESULTS_DIR, STAGE, SDC_FILE, LIB_FILES, REPORTS. Prints one
# line per check beginning with "check:" and exits with 1 if any fails.

set failures 0
proc verdict {name ok detail} {
  global failures
  puts [format "check: %-24s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} { incr failures }
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The committed SDC is read, not the flow's copy, so that every object it
# names is looked up in the placed netlist.
with_output_to_variable sdc_text { read_sdc $::env(SDC_FILE) }
set sdc_warnings [lsearch -all -inline -regexp [split $sdc_text \n] {WARNING|Error|not found}]
foreach line $sdc_warnings { puts "  $line" }
verdict constraints_match [expr {![llength $sdc_warnings]}] "[llength $sdc_warnings] warnings reading the SDC"

with_output_to_variable setup_text { check_setup -verbose }
set setup_lines [lsearch -all -inline -regexp [split $setup_text \n] {\S}]
foreach line [lrange $setup_lines 0 40] { puts "  $line" }
verdict check_setup [expr {![llength $setup_lines]}] "[llength $setup_lines] lines from check_setup"

with_output_to_variable unconstrained_text { check_setup -unconstrained_endpoints }
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $unconstrained_text -> unconstrained
verdict unconstrained_ends [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_faults {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 R180 MX MY}} { lappend macro_faults "$name turned [$inst getOrient]" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend macro_faults "$name is off the manufacturing grid" }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_faults "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name $box]
}
foreach fault $macro_faults { puts "  $fault" }
verdict macro_placement [expr {[llength $boxes] && ![llength $macro_faults]}] \
  "[llength $boxes] macros, [llength $macro_faults] faults"

set legal [expr {![catch { check_placement -verbose -report_file_name $::env(REPORTS)/placement.rpt } message]}]
verdict legal_placement $legal [expr {$legal ? "no faults" : $message}]

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach pin [lrange $open_supplies 0 20] { puts "  unconnected supply pin $pin" }
verdict supply_pins [expr {![llength $open_supplies]}] "[llength $open_supplies] unconnected supply pins"

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  set ok [expr {![catch { check_power_grid -net $name -error_file $::env(REPORTS)/grid_$name.rpt } message]}]
  verdict grid_$name $ok [expr {$ok ? "all shapes joined" : $message}]
}

if {$failures} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all passed"
