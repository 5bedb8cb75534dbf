name,figure,value
mfa_port,bench_cycles,113209
mfa_port,bench_full_load_end_ns,148834
mfa_port,bench_full_load_start_ns,57845.2
mfa_port,bench_idle_end_ns,20061.7
mfa_port,bench_idle_start_ns,15395.3
mfa_port,bench_peak_words_per_cycle,1
mfa_port,bench_two_ports_end_ns,31726.5
mfa_port,bench_two_ports_start_ns,23561.3
mfa_port,bench_words_per_cycle,0.727741
mfa_port,cell_area_um2,3678.62
mfa_port,core_area_um2,18348.6
mfa_port,die_area_um2,18973.8
mfa_port,excepted_endpoints,0
mfa_port,exceptions,6
mfa_port,hold_slack_ns,0.011165
mfa_port,period_ns,0.8889
mfa_port,power_mw,15.9985
mfa_port,setup_slack_ns,0.006274
mfa_port,synth_cells,20914
mfa_port,timed_endpoints,30465
mfa_port,wire_length_um,295546
vellum_mfa,bench_cycles,113209
vellum_mfa,bench_full_load_end_ns,148834
vellum_mfa,bench_full_load_start_ns,57845.2
vellum_mfa,bench_idle_end_ns,20061.7
vellum_mfa,bench_idle_start_ns,15395.3
vellum_mfa,bench_peak_words_per_cycle,1
vellum_mfa,bench_two_ports_end_ns,31726.5
vellum_mfa,bench_two_ports_start_ns,23561.3
vellum_mfa,bench_words_per_cycle,0.727741
vellum_mfa,cell_area_um2,2351.42
vellum_mfa,core_area_um2,190935
vellum_mfa,die_area_um2,190935
vellum_mfa,excepted_endpoints,522
vellum_mfa,exceptions,15
vellum_mfa,hold_slack_ns,0.014458
vellum_mfa,max_delays_ns,10.8889
vellum_mfa,period_ns,0.8889
vellum_mfa,power_mw,134.586
vellum_mfa,setup_slack_ns,0.032597
vellum_mfa,synth_cells,4943
vellum_mfa,timed_endpoints,24670
vellum_mfa,wire_length_um,705298
