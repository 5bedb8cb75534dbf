run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
01_first_placement,2026-12-20,mfa_port,place_repair,68.1,0.0,5.5,,,3265,"ideal clocks, SS func; 22,566 placed cells, 52.8% utilization; commit fa4343b"
10_clock_tree,2026-12-20,mfa_port,cts,4.0,0.0,-68.7,,,3819.6,"SRAMs on their own ICGx1 gates; 5,221 hold buffers, 28,440 cells"
10_clock_tree,2026-12-20,mfa_port,cts,12.3,0.0,10.2,,,3496.2,"SRAM gates fed three levels up through a BUFx8 at the tap; 1,732 hold buffers, 25,120 cells"
11_routing,2026-12-20,mfa_port,grt,9.3,0.0,7.8,0 (33 derated),,3631.0,"first floorplan, bank pairs abutted"
11_routing,2026-12-20,mfa_port,route,,,,,439,3631.0,"first floorplan; M4 spacing between abutted banks; slack not extracted"
11_routing,2026-12-20,mfa_port,grt,28.1,0.0,10.5,0 (57 derated),,3578.8,"bank pairs 4 um apart; 26,047 cells"
11_routing,2026-12-20,mfa_port,route,37.5,0.0,8.4,,0,3578.8,"extracted; 10 slew misses on the scan enable tree"
12_eco_final,2026-12-20,mfa_port,eco,37.3,0.0,10.5,,0,3599.7,"4 slew buffers, 252 hold buffers, 140 nets routed again"
12_eco_final,2026-12-20,mfa_port,final,37.2,0.0,10.5,,0,3599.7,"fill and GDS; 26,303 cells, 55% utilization"
13_signoff,2026-12-20,mfa_port,signoff,23.5,,10.5,,0,3755.7,"first whole run: port skew 89.7 ps, 3 slew misses, 40 unlisted constant or unread ports"
13_signoff,2026-12-20,mfa_port,signoff,37.6,,10.4,,0,3599.7,"SIGNOFF OPEN: test_mode unread; IR 0.23%, 10.18 mW, port skew 22.6 ps"
20_top_first_views,2026-12-20,vellum_mfa,place,-697.2,-49610.8,45.3,,,1360.5,"partition views from its placement, ideal clocks, SS func; 13,229 cells; strip-to-channel runs 850 um"
20_top_first_views,2026-12-20,vellum_mfa,cts,-348.0,-20470.9,1.9,,,1948.3,"after the reset input delay was mended; 18,550 cells"
20_top_first_views,2026-12-20,vellum_mfa,grt,,,,50762,,,"global routing failed: south pins in one corner, edge pins out of the partition's order"
21_top_clock_tree,2026-12-20,vellum_mfa,cts,-105.2,-20798.5,8.3,,,2134.4,"routed partition views, relays (efab194), 10 um channels; partitions -9 to +16 ps of the top's mean"
21_top_clock_tree,2026-12-20,vellum_mfa,cts,-115.9,-39194.1,-23.6,,,2256.2,"run that was routed; partitions up to +63 ps late after repair"
22_top_routing,2026-12-20,vellum_mfa,grt,-397.7,-175859.5,-9.6,165989,,4950.7,"repair on global routes added 28,174 buffers; 45,828 cells"
22_top_routing,2026-12-20,vellum_mfa,route,,,,,110034,,"detailed routing of that database did not close"
22_top_routing,2026-12-20,vellum_mfa,grt,-303.2,-64466.6,-97.4,21297,,2256.2,"repair on global routes skipped; 19,992 cells"
22_top_routing,2026-12-20,vellum_mfa,route,-120.2,-43169.7,,,25405,2256.2,"45 min bound, 12 rounds; timing on placement estimates since extraction refuses the shorts; repair round not run"
23_top_signoff,2026-12-20,vellum_mfa,signoff,-152.7,-32950.0,-14.1,,24490,2256.2,"--only without function, power and decks; SIGNOFF FAIL: routing, parasitics, slack, electrical, levels"
24_top_relay_stretches,2026-12-20,vellum_mfa,place,-685.2,-30317.8,37.0,,,1834.6,"relays in stretches of their own beside the feeds; 16,188 cells"
24_top_relay_stretches,2026-12-20,vellum_mfa,cts,-108.9,-71865.4,-50.6,,,2404.3,"ports buffered, test_mode chained; relay and feed paths within 27 ps; partitions up to +63 ps late"
24_top_relay_stretches,2026-12-20,vellum_mfa,grt,-139.7,-87869.0,-40.7,324 edges,,2404.3,"repair on global routes skipped"
24_top_relay_stretches,2026-12-20,vellum_mfa,route,-120.9,-67893.6,-4.7,,1728,2404.3,"20 rounds; timing on placement estimates"
24_top_relay_stretches,2026-12-20,vellum_mfa,eco,-120.9,-68097.1,-4.7,,2183,2473.1,"1,813 nets routed again; extraction refused the shorts"
24_top_relay_stretches,2026-12-20,vellum_mfa,cts,-108.9,-71867.3,-50.6,,,2464.8,"second layout: 661 repeaters on the scan runs up the column"
24_top_relay_stretches,2026-12-20,vellum_mfa,grt,-127.8,-88782.6,-51.6,337 edges,,2464.8,"second layout"
24_top_relay_stretches,2026-12-20,vellum_mfa,route,-120.9,-67378.4,-4.8,,1526,2464.8,"second layout, 21 rounds"
24_top_relay_stretches,2026-12-20,vellum_mfa,eco,-120.2,-67964.0,-4.9,,2781,2850.8,"second layout; hold aimed 42 ps past the estimate, 4,568 hold buffers; 26,441 cells"
25_signoff_both,2026-12-20,mfa_port,signoff,37.6,,10.4,,0,3599.7,"SIGNOFF PASS on the rebuilt GDS (same as run 13)"
25_signoff_both,2026-12-20,vellum_mfa,signoff,-112.8,,-36.7,,,2473.1,"first layout, stopped in the deck check: 328 slew misses, 152 shorts"
25_signoff_both,2026-12-20,vellum_mfa,signoff,-121.5,,-27.6,,3186,2850.8,"second layout: SIGNOFF FAIL, drc 461, lvs 192 shorts, 277 slew misses; IR 1.05%, 87.7 mW"
27_drc_draws_gds,2026-12-20,mfa_port,signoff,,,,,0,,"deck check alone, seed 1: 40 of 200 windows, 26,723 stock markers in 11 rules, none judged; the same again from make drc-seeds-mfa_port"
27_drc_draws_gds,2026-12-20,mfa_port,signoff,,,,,0,,"deck check alone, seed 2: 40 of 200 windows, 26,815 stock markers in 11 rules, none judged; the same again from make drc-seeds-mfa_port; 81 of 200 windows in the three draws"
28_sram_power_loads,2026-12-20,mfa_port,signoff,,,,,,,"power and ir only, full-load window, bank SRAM power added: 15.71 mW, drop 0.24%"
28_sram_power_loads,2026-12-20,vellum_mfa,signoff,,,,,,,"power and ir only on the layout of run 25, partitions at 15.708 mW: 134.4 mW, drop 1.62%; macro standard cells 9.6% idle, 31.6% two ports"
26_top_clock_trunk,2026-12-20,vellum_mfa,cts,-259.7,-12749.3,2.8,,,2070.2,"designed trunk from the west edge at channel 3; partitions -38.0 to +21.1 ps from the top's mean; 17,927 cells"
26_top_clock_trunk,2026-12-20,vellum_mfa,grt,-336.4,-24400.0,-19.0,374 edges,,2069.5,"taps tuned again on global routes; two relays a channel, side rows cut to 3 um columns"
26_top_clock_trunk,2026-12-20,vellum_mfa,route,-180.0,-10694.3,-34.7,,7114,2069.5,"router stopped after 9 rounds (DRT-9910); test-net trees misplaced at the west column's foot"
26_top_clock_trunk,2026-12-20,vellum_mfa,eco,-111.6,-10370.6,15.3,,7494,2281.7,"extracted with the route's faults as drawn; 20,467 cells"
26_top_clock_trunk,2026-12-20,vellum_mfa,signoff,-137.6,,-10.8,,,2281.7,"stopped after 21 checks: 1,646 slew misses from the misplaced test-net trees, port skew 91.7 ps; first attempt stopped on the net-name clash"
29_top_signoff,2026-12-20,vellum_mfa,grt,-484.8,-31991.3,-10.6,144 edges,,2062.5,"test-net trees in place"
29_top_signoff,2026-12-20,vellum_mfa,route,-152.0,-11937.2,-0.1,,5922,2062.5,"router stopped after 8 rounds (DRT-9910)"
29_top_signoff,2026-12-20,vellum_mfa,eco,-111.8,-11600.8,15.6,,6819,2126.6,"223 nets named apart from instances; 18,549 cells"
29_top_signoff,2026-12-20,vellum_mfa,signoff,-138.4,,-12.0,,7800,2126.6,"SIGNOFF FAIL: 23 pass; slack, clocks (port skew 101 ps) fail; routing 7,800, drc 1,293, lvs 88 shorts, 81 slew misses open; IR 0.92%, 88.1 mW; 67 min"
30_port_resign,2026-12-20,mfa_port,signoff,37.6,,10.4,,0,3599.7,"SIGNOFF PASS with the SRAM power entry and the SRAM enable bench: 15.71 mW, drop 0.24%, 36 min"
31_top_columns,2026-12-20,vellum_mfa,place,-1110.1,-71870.9,55.7,,,1907.1,"layout 9: side columns held to the port buffers, gates grouped with their registers, no cell changes in global placement; 16,758 cells"
31_top_columns,2026-12-20,vellum_mfa,cts,-319.7,-11435.8,-418.3,,,2296.5,"setup repair only; strip trunk node, two more make-up stages on the other taps"
31_top_columns,2026-12-20,vellum_mfa,grt,-248.3,-6808.3,-440.8,0 edges short,,2295.8,"857 gcell edges over the adjusted capacity, all with free tracks"
31_top_columns,2026-12-20,vellum_mfa,route,-131.5,-2340.8,-339.9,,0,2295.8,"router closed with 0 markers"
31_top_columns,2026-12-20,vellum_mfa,eco,-85.5,-6284.6,-11.3,,0,2470.9,"SDC read again on the extraction; 1,746 cells added; 0 markers after rerouting 6,609 nets; 19,638 cells"
32_top_strip_groups,2026-12-20,vellum_mfa,place,-1113.0,-68887.8,55.6,,,1888.3,"run 34: scripted clock and test cells join the group of the box they stand in; tied slot outputs bare; 16,571 cells; commit 8224ed8"
32_top_strip_groups,2026-12-20,vellum_mfa,cts,-229.3,-14125.4,-28.5,,,2280.6,"run 34: no strip clock lead; clock stages held in place through repair"
32_top_strip_groups,2026-12-20,vellum_mfa,grt,-120.2,-5861.8,-31.0,,,2279.3,"run 34"
32_top_strip_groups,2026-12-20,vellum_mfa,route,-81.4,-353.3,-27.9,,0,2279.3,"run 34: router closed with 0 markers"
32_top_strip_groups,2026-12-20,vellum_mfa,eco,-3.8,-11.9,14.9,,0,2356.1,"run 34: setup margin 30 ps; 365 setup and 240 hold buffers; 0 markers; 18,270 cells; same GDS bytes from two builds"
35_tie_cells_targeted_round,2026-12-21,mfa_port,eco,37.2,0.0,10.5,,0,3600.7,"run 35: a tie cell for each of the 24 tied slot outputs (23 added); rebuilt from the netlist; commit eb28ea0"
35_tie_cells_targeted_round,2026-12-21,mfa_port,signoff,37.6,,10.4,,0,3600.7,"run 35: SIGNOFF PASS, 15.71 mW, drop 0.24%, 50 min on 5 cores"
35_tie_cells_targeted_round,2026-12-21,vellum_mfa,route,-102.4,-572.5,-25.0,,0,2269.5,"run 35: top rebuilt on the partition's new views; 0 router markers"
35_tie_cells_targeted_round,2026-12-21,vellum_mfa,eco,-10.1,-84.8,10.8,,0,2339.8,"round of commit 1f0f398; sign-off --only: setup -42.7 ps on 6 ends, 6 slew misses at SS"
35_tie_cells_targeted_round,2026-12-21,vellum_mfa,eco,-10.0,-74.9,10.3,,0,2338.6,"round of commit a7237f4 (data nets derated 1.35 for the edits); sign-off --only: setup -12.1 ps on 3 ends, no slew miss"
35_tie_cells_targeted_round,2026-12-21,vellum_mfa,eco,-10.0,-85.5,10.7,,0,2338.5,"round of commit c6ff82d (slow-input buffers); sign-off --only: setup -24.4 ps on 5 ends; taken back"
36_openrcx_round_line_stages,2026-12-21,vellum_mfa,eco,-4.2,-13.8,7.2,,0,2294.4,"round on OpenRCX's parasitics from run 35's route (commit 34cb7bb without the line stages); sign-off --only: setup -4.7 ps on 8 line inputs, hold +7.3 ps"
36_openrcx_round_line_stages,2026-12-21,vellum_mfa,eco,6.4,0.0,7.2,,0,2295.4,"line stages beside the pins, sized after the route (commit 34cb7bb); sign-off --only: setup +8.3 ps, hold +6.0 ps"
36_openrcx_round_line_stages,2026-12-21,vellum_mfa,signoff,8.3,,6.0,,0,2295.4,"run 36: SIGNOFF PASS vellum_mfa, 29 passed, 52 min on 10 cores; partitions timed by run 35's views"
37_openrcx_views,2026-12-21,vellum_mfa,route,-87.1,-469.4,-48.6,,0,2274.2,"run 37: top laid out again on the partition's views written on OpenRCX; 0 router markers; round's reading before the round"
37_openrcx_views,2026-12-21,vellum_mfa,eco,-11.6,-21.0,2.6,,0,2382.9,"first round (clone rule of commit 4643c12): 3 clock gate enables miss; not signed off"
37_openrcx_views,2026-12-21,vellum_mfa,eco,3.7,0.0,2.5,,0,2378.3,"round of commit c1d73c7 (gates fed from their register past remapped inverters); sign-off --only: setup +4.7 ps, hold +2.4 ps"
37_openrcx_views,2026-12-21,vellum_mfa,signoff,4.7,,2.4,,0,2378.3,"run 37: SIGNOFF PASS vellum_mfa, 29 passed, 37 min on 12 cores; GDS SHA-256 8c0f949f..."
37_openrcx_views,2026-12-21,vellum_mfa,drc,,,,,0,,"run 37's GDS: deck check seeds 1 and 2 PASS (4062 s and 4012 s on 5 cores each)"
38_release,2026-12-21,mfa_port,signoff,37.6,,10.4,,0,3600.7,"release 1.0: make signoff in a clean clone of commit 4fd9df0, from synthesis: SIGNOFF PASS (28 passed, lock not applicable there); signoff run --release: SIGNOFF PASS, 29 passed, figures equal to run 35's"
38_release,2026-12-21,vellum_mfa,eco,3.7,0.0,2.5,,0,2378.3,"clean clone: the repair round reads as run 37's, 18,454 cells"
38_release,2026-12-21,vellum_mfa,signoff,4.7,,2.4,,0,2378.3,"release 1.0: SIGNOFF PASS in make signoff (30 passed, 71 min on 8 cores); GDS SHA-256 8c0f949f..., run 37's bytes; signoff run --release: SIGNOFF PASS, 30 passed, 89 min on 6 cores"
38_release,2026-12-21,vellum_mfa,model_timing,,,,,,,"partition model PASS with both sides on one reference register (at most +11.7 ps at one pin); top model FAIL: APB pins' hold at SS +17.9 ps better on the model"
38_release,2026-12-21,mfa_port,drc,,,,,0,,"release GDS (SHA-256 881b14a6...): deck check seeds 1 and 2 PASS (294 s and 284 s on 14 cores)"
39_port_buffers_at_pins,2026-12-21,vellum_mfa,eco,6.6,0.0,1.3,,0,,"trial A (commit b0d53b4, south-edge port buffers in the strip's groups, on run 38's build): buffers within 1.65 um of their pins (were up to 172 um); top model PASS (+0.5 ps); sign-off stopped after 5 slew misses at SS (364.6 ps)"
39_port_buffers_at_pins,2026-12-21,vellum_mfa,route,-36.9,-107.7,-82.4,,0,2329.9,"trial B (commit 7081bcc, 998 placement repair cells kept in the strip's groups): tree -213.9 ps (was -287.9), global route -89.5 ps (was -149.9); repair round stopped on ODB-0368"
39_port_buffers_at_pins,2026-12-21,vellum_mfa,signoff,7.3,,8.2,,0,2446.6,"trial C (commit c8fa379, port buffer sizing and fast launch registers in the round): SIGNOFF FAIL, 28 passed; electrical (1 slew miss, 338.6 ps) and record; 75 min on 8 cores"
39_port_buffers_at_pins,2026-12-21,vellum_mfa,eco,7.0,0.0,8.4,,0,2447.2,"trial D and run 39 (commit a76b74f, slew read again after the route of the edits): 9 more drivers upsized, no pin over 320 ps on the round's extraction"
39_port_buffers_at_pins,2026-12-21,mfa_port,signoff,37.6,,10.4,,0,3600.7,"run 39: make signoff in a clean clone: SIGNOFF PASS, 29 passed (lock compared); signoff run --release: SIGNOFF PASS, 29 passed, 49 min on 4 cores"
39_port_buffers_at_pins,2026-12-21,vellum_mfa,signoff,7.3,,8.2,,0,2447.2,"run 39: make signoff in a clean clone: SIGNOFF PASS, 30 passed; GDS SHA-256 c25a6b4c...; 653.7 ps latency, 132.6 mW, drop 1.346%"
39_port_buffers_at_pins,2026-12-21,vellum_mfa,release,7.3,,8.2,,0,2447.2,"release 1.1 (tag v1.1 on commit d17e770): signoff run --release: SIGNOFF PASS, 30 passed, record 24 of 24, 93.7 min on 5 cores"
39_port_buffers_at_pins,2026-12-21,vellum_mfa,drc,,,,,0,,"run 39's top GDS (SHA-256 c25a6b4c...): deck check seeds 1 and 2 PASS (6116 s and 6165 s on 4 cores each)"
40_rtl_repairs,2026-12-22,mfa_port,signoff,21.8,,10.9,,0,3689.9,"run 40 trial E (layout of commit 78777e7): signoff run --record: SIGNOFF PASS, 28 passed; 15.92 mW, drop 0.20%"
40_rtl_repairs,2026-12-22,vellum_mfa,signoff,2.6,,-7.1,,,2344.9,"run 40 trial E: signoff run --record: SIGNOFF FAIL, slack: hold -7.1 ps at FF on line_valid[5]; 133.8 mW"
41_line_window,2026-12-22,mfa_port,final,23.6,0.0,10.8,,,3689.9,"trial A (commit 614af44 rebuilt): the partition of run 40"
41_line_window,2026-12-22,vellum_mfa,final,0.7,0.0,-5.7,,0,2344.9,"trial A: line windows 7 to 20 ps; closing swaps took line_valid[5]'s input buffer to SLVT, hold -1.2 to -5.7 ps"
41_line_window,2026-12-22,mfa_port,eco,0.8,0.0,-70.8,,,3724.5,"trial B (line budget 490 ps, minimum -90 ps): hold repair stopped on line_valid's shared tree (RSZ-0064); not taken to the top"
41_line_window,2026-12-22,mfa_port,final,13.0,0.0,11.0,,,3666.7,"trial C (line budget 520 ps, minimum -40 ps, commit 6090c5c)"
41_line_window,2026-12-22,vellum_mfa,final,26.0,0.0,14.9,,0,2508.1,"trial C: line setup 25.8 to 36.9 ps, hold 15.0 to 20.0 ps after the first route, no clock stage"
41_line_window,2026-12-22,mfa_port,signoff,18.0,,9.4,,0,3666.7,"trial C: signoff run --record: SIGNOFF FAIL, ir: VSS 0.427% at sram_gate_buffer3730 beside bank 2 (limit 0.4%); 16.02 mW"
41_line_window,2026-12-22,vellum_mfa,signoff,26.0,,14.4,,0,2508.1,"trial C: signoff run --record: SIGNOFF FAIL, levels only (no passing partition run on its GDS); drc passes on its default draw"
41_line_window,2026-12-22,mfa_port,final,6.0,0.0,10.9,,,3678.6,"trial D (clock buffers off the row ends beside the SRAMs, commit a44b1f2): 77 moved; drop item alone 0.15% on both rails"
41_line_window,2026-12-22,vellum_mfa,final,8.2,0.0,11.8,,0,2357.3,"trial D: one clock stage (port 0)"
41_line_window,2026-12-22,mfa_port,signoff,6.3,,11.2,,0,3678.6,"trial D: signoff run --record: SIGNOFF PASS, 28 passed; 16.00 mW, drop 0.15%, mutants 96.7% / 90.0%"
41_line_window,2026-12-22,vellum_mfa,signoff,8.1,,11.3,,0,2357.3,"trial D: signoff run --record, started before the partition's run ended: SIGNOFF FAIL, levels only; flat timing port skew 48.3 ps at FF"
41_line_window,2026-12-22,vellum_mfa,final,6.3,0.0,15.1,,0,2357.1,"trial E (no stage that sets a partition's registers over 28 ps late, commit fb30086): no clock stage; worst partition offset +35.9 ps at SS"
41_line_window,2026-12-22,vellum_mfa,signoff,5.2,,14.6,,0,2357.1,"trial E: signoff run --record: SIGNOFF PASS, 29 passed; 134.6 mW, drop 1.30% / 1.39%; flat timing port skew 44.5 ps at FF (limit 40)"
41_line_window,2026-12-22,mfa_port,drc,,,,,0,,"trial D's partition GDS: make drc-seeds-mfa_port, seeds 1 and 2 PASS (547 s and 553 s on 2 cores each)"
41_line_window,2026-12-22,vellum_mfa,drc,,,,,0,,"trial E's top GDS: make drc-seeds-vellum_mfa, seeds 1 and 2 PASS (2719 s on 4 cores, 1156 s on 12 cores)"
42_chain_corners,2026-12-22,vellum_mfa,final,30.8,0.0,14.8,,0,2351.4,"trial on run 41's partition (SLVT chain cells, commit 7c35d53): no clock stage; flat timing port skew 28.0 ps at SS, 34.1 ps at FF"
42_chain_corners,2026-12-22,mfa_port,signoff,6.3,,11.2,,0,3678.6,"make signoff from a clean checkout of 7c35d53, --record: SIGNOFF PASS, 28 passed; netlist, view and GDS as run 41's"
42_chain_corners,2026-12-22,vellum_mfa,signoff,32.6,,14.5,,0,2351.4,"make signoff from a clean checkout of 7c35d53, --record: SIGNOFF PASS, 29 passed; 134.6 mW, drop 1.30% / 1.39%; every project check passes, flat timing port skew 28.0 / 34.1 ps at SS / FF"
42_chain_corners,2026-12-22,vellum_mfa,drc,,,,,0,,"run 42's top GDS: make drc-seeds-vellum_mfa DRC_CORES=6, seeds 1 and 2 PASS (2218 s and 2249 s, side by side)"
