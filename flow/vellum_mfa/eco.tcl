# ---------------------------------------------------------------------------
# eco.tcl : timing repair round on the routed top
# ---------------------------------------------------------------------------
# Environment: RESULTS_DIR, PLATFORM_DIR, RCX_RULES, RCX_LEFS, RCX_EXE,
# FLOW_COMMON, VELLUM_SDC, CORNERS and each corner's library list,
# FILL_CELLS, DONT_USE_CELLS, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER,
# VELLUM_REPORTS. Writes 6_1_fill.odb for the final report.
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
# The wires are extracted by OpenRCX (flow/common/rcx_spef.tcl) from a DEF of
# the database at hand, with the platform's via resistances: the router's
# own extraction counts each via at 0 ohm, and read the data paths of run
# 35's routes up to 43 ps faster than sign-off did. A refused extraction
# stops the round; no estimate stands in for it.
proc extract_all {name} {
  set def $::env(VELLUM_REPORTS)/$name.def
  set spef $::env(VELLUM_REPORTS)/$name.spef
  write_def $def
  if {[catch {exec env RCX_LEFS=$::env(RCX_LEFS) RCX_DEF=$def RCX_RULES=$::env(RCX_RULES) \
                RCX_RC=$::env(PLATFORM_DIR)/setRC.tcl RCX_SPEF=$spef \
                $::env(RCX_EXE) -no_splash -exit $::env(FLOW_COMMON)/rcx_spef.tcl \
                >& $::env(VELLUM_REPORTS)/$name.rcx.log} message]} {
    puts "eco: $name not extracted ($message), see $::env(VELLUM_REPORTS)/$name.rcx.log"
    exit 1
  }
  file delete $def
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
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
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(VELLUM_REPORTS)/5_3_route.spef
}
stage_summary 5_3_route

# ---------------------------------------------------------------------------
# Routing of the edits
# ---------------------------------------------------------------------------
proc eco_places {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [eco_footprint [[$inst getMaster] getName]]]
  }
  return $before
}

proc eco_unchanged {before inst} {
  set name [$inst getName]
  expr {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [eco_footprint [[$inst getMaster] getName]]]}
}

# Only new and resized cells move: with every cell free, legalization moved
# enough neighbours that 6,035 nets were routed again, and the router left
# 296 markers (run 31). A swap of threshold flavour alone keeps the cell and
# its wires (eco_footprint). The nets of new, resized and moved cells, and
# those that the edits changed, are routed again; every other wire stays.
# Each route is bounded in time, as the flow's own routing is, so that a
# database that did not route clean still reaches the final report.
proc eco_route_edits {before label} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![eco_unchanged $before $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  legalize
  foreach inst $locked { $inst setPlacementStatus PLACED }
  puts "eco: $label: [llength $locked] cells held in place while the new and resized ones were legalized"

  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[eco_unchanged $before $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: $label: [dict size $touched] nets of new, resized and moved cells routed again, [eco_clear_edited_wires] more that the edits changed"
  set ::eco_reroute [dict create]

  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 8 -droute_time_limit 600 -output_drc $::env(VELLUM_REPORTS)/${label}_drc.rpt -verbose 0
  filler_placement $::env(FILL_CELLS)
  global_connect

  extract_all $label
  stage_summary $label
}

# ---------------------------------------------------------------------------
# Repair round
# ---------------------------------------------------------------------------
# Timing is repaired on the extracted wires, and the clock is left as the
# tree stage built it, but for one stage in front of some partitions' clock
# pins (shift_partition_clocks).
set setup_margin [expr {$::env(SETUP_SLACK_MARGIN) + 0.0}]
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + 0.0}]
if {[worst_slack -max] < $setup_margin || [worst_slack -min] < $hold_margin} {
  set before [eco_places]
  remove_fillers
  global_route -start_incremental
  hold_clock_stages LOCKED
  # Targeted edits (eco_fixes.tcl) around the stock repair. The hold
  # buffers are trimmed after the hold repair, which put four on each of
  # the scan inputs' paths that ended 75 ps over the hold margin. The slew
  # drivers are sized last: sized first, the repair then took all its setup
  # work back. Both seen in trial rounds on run 34's route.
  #
  # The stock setup repair runs first: after odb-level edits it took its
  # own work back. The inverters are cloned after it: cloned before it,
  # with three clones in place the repair set some ends apart and resized
  # only 90 cells (trial on run 35's first route).
  repair_timing -setup -setup_margin $setup_margin
  clone_far_inverters $setup_margin
  vt_upgrade_paths $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  trim_hold_buffers $setup_margin $hold_margin
  shift_partition_clocks $::env(LINE_WINDOW_TARGET) $::env(VELLUM_REPORTS)/5_3_route.spef
  upsize_slew_drivers 4
  hold_clock_stages PLACED
  join_port_columns
  eco_route_edits $before 5_4_eco

  # The partitions' clock stages are sized again on the extracted route,
  # where the timer reads each candidate on the stage's own wires, and a
  # stage of a new size is routed again. The slew step runs again on that
  # route too: the route of the edits had drawn a slew chain's net through
  # the west side channel at 47.8 fF, where the reading before it had
  # 16.3 fF, and sign-off read 338.6 ps at the next buffer (trial on commit
  # c8fa379).
  set before [eco_places]
  remove_fillers
  global_route -start_incremental
  set edits [tune_partition_clock_stages $::env(LINE_WINDOW_TARGET) sizes]
  incr edits [upsize_slew_drivers 4]
  if {$edits > 0} {
    eco_route_edits $before 5_5_eco
  } else {
    filler_placement $::env(FILL_CELLS)
    global_connect
    global_route -end_incremental
  }

  # Each route of edits moves the wires of some thousand nets, and with
  # them the slack of near-critical ends by up to 20 ps either way (runs 34
  # and 35). The partitions' clock stages take their best threshold flavour,
  # and ends that the route left within the closing margin the fastest
  # flavour on their paths. Both keep every cell and wire where it is, and
  # the round is timed again on the same extraction.
  set swaps [tune_partition_clock_stages $::env(LINE_WINDOW_TARGET) flavours]
  if {[worst_slack -max] < $::env(CLOSING_SLACK_MARGIN)} {
    incr swaps [vt_upgrade_paths $::env(CLOSING_SLACK_MARGIN) $hold_margin]
  }
  if {$swaps > 0} {
    stage_summary 5_6_eco_flavour
  }
}

source $::env(FLOW_TOP)/net_names.tcl
name_nets_apart

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
