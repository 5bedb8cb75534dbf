# ---------------------------------------------------------------------------
# eco.tcl : timing repair round on the routed top
# ---------------------------------------------------------------------------
# Environment: RESULTS_DIR, PLATFORM_DIR, RCX_RULES, VELLUM_SDC, CORNERS and
# each corner's library list, FILL_CELLS, DONT_USE_CELLS, MIN_ROUTING_LAYER,
# MAX_ROUTING_LAYER, VELLUM_REPORTS. Writes 6_1_fill.odb for the final report.
source $::env(FLOW_TOP)/report.tcl
source $::env(FLOW_TOP)/port_group.tcl
source $::env(FLOW_TOP)/eco_fixes.tcl

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/5_route.odb

set ::clock_tree_built 1
read_sdc $::env(VELLUM_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The extracted parasitics are read once for each corner, so that the fast
# corner's hold is not timed on the slow corner's reading.
# Extraction refuses a route that still has shorts. It is then asked to keep
# the wires as drawn (EXTRACT_FAULT_ARGS), and only if that fails too does
# the round time wires estimated from the placement, and say so.
define_process_corner -ext_model_index 0 X
set ::extracted 1
proc extract_all {name} {
  if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
    puts "eco: $name not extracted ($message), extracted again with the wires as drawn"
    if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_FAULT_ARGS)} message]} {
      puts "eco: $name not extracted ($message), wires estimated from the placement"
      estimate_parasitics -placement
      set ::extracted 0
      return
    }
  }
  write_spef $::env(VELLUM_REPORTS)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(VELLUM_REPORTS)/$name.spef
  }
}

extract_all 5_3_route

# The port delays count from the register that stood at the mean arrival
# when the SDC was read. Read with the tree stage's estimates, that register
# stood 112 ps before the mean on the extracted route, and the round
# repaired the line inputs and the outputs against budgets 112 ps off
# (run 31's first route). The SDC is read again on the extracted wires, and
# the parasitics after it, since a load that the SDC sets is timed wrongly
# until they are read again.
read_sdc $::env(VELLUM_SDC)
set_propagated_clock [all_clocks]
if {$::extracted} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(VELLUM_REPORTS)/5_3_route.spef
  }
}
stage_summary 5_3_route

# ---------------------------------------------------------------------------
# Repair round
# ---------------------------------------------------------------------------
# Timing is repaired on the extracted wires, and the clock is left as the
# tree stage built it. Cells that the round adds, resizes or moves get their
# nets routed again; every other wire stays as it is.
set setup_margin [expr {$::env(SETUP_SLACK_MARGIN) + 0.0}]
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + 0.0}]
if {[worst_slack -max] < $setup_margin || [worst_slack -min] < $hold_margin} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [eco_footprint [[$inst getMaster] getName]]]
  }

  remove_fillers
  global_route -start_incremental
  hold_clock_stages LOCKED
  # Targeted edits (eco_fixes.tcl) around the stock repair. The hold
  # buffers are trimmed after the hold repair, which put four on each of
  # the scan inputs' paths that ended 75 ps over the hold margin. The slew
  # drivers are sized last: sized first, the repair then took all its setup
  # work back. Both seen in trial rounds on run 34's route.
  #
  # Sign-off read the data paths of run 35's first route up to 43 ps slower
  # than this round's extraction did (its parasitics, read into this timer,
  # gave its figures within 0.3 ps); the difference grows with the wire on
  # the path. The setup edits therefore time the data nets with a late
  # derate of 1.35 in place of the SDC's 1.05, which read the clock
  # gate enables, the register loops and the line inputs of that route
  # within 17 ps of sign-off. Clock nets and hold keep the SDC's derates.
  # The stock setup repair times with the SDC's derates: with the larger
  # one it added a third more buffers, and the round's route was left with
  # two shorts in the west side channel (trial on run 35's first route).
  # The inverters are cloned after the stock setup repair: cloned before
  # it, with three clones in place the repair set some ends apart and
  # resized only 90 cells (trial on run 35's first route).
  # The derate is put back to the SDC's 1.05 for the stock repairs.
  repair_timing -setup -setup_margin $setup_margin
  set_timing_derate -late -net_delay -data $::eco_data_net_derate
  clone_far_inverters $setup_margin
  vt_upgrade_paths $setup_margin
  set_timing_derate -late -net_delay -data 1.05
  repair_timing -hold -hold_margin $hold_margin
  set_timing_derate -late -net_delay -data $::eco_data_net_derate
  trim_hold_buffers $setup_margin $hold_margin
  set_timing_derate -late -net_delay -data 1.05
  upsize_slew_drivers 4
  hold_clock_stages PLACED
  join_port_columns
  # Only new and resized cells move: with every cell free, legalization
  # moved enough neighbours that 6,035 nets were routed again, and the
  # router left 296 markers (run 31). A swap of threshold flavour alone
  # keeps the cell and its wires (eco_footprint).
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[dict get $before $name] ne [list [$inst getLocation] [eco_footprint [[$inst getMaster] getName]]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  legalize
  foreach inst $locked { $inst setPlacementStatus PLACED }
  puts "eco: [llength $locked] cells held in place while the new and resized ones were legalized"

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [eco_footprint [[$inst getMaster] getName]]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [dict size $touched] nets of new, resized and moved cells routed again, [eco_clear_edited_wires] more that the edits changed"

  global_route -end_incremental
  # The round is bounded in time, as the flow's own routing is, so that a
  # database that did not route clean still reaches the final report.
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 8 -droute_time_limit 600 -output_drc $::env(VELLUM_REPORTS)/5_4_eco_drc.rpt -verbose 0
  filler_placement $::env(FILL_CELLS)
  global_connect

  extract_all 5_4_eco
  stage_summary 5_4_eco
}

source $::env(FLOW_TOP)/net_names.tcl
name_nets_apart

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
