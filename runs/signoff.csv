name,figure,value
clos_sch,bench_backlog_grants_per_cell_time,64
clos_sch,bench_match_interval_cycles,16
clos_sch,bench_peak_grants,62
clos_sch,bench_rotating_grants_per_cell_time,63.007
clos_sch,bench_uncontended_latency_cycles,37
clos_sch,bench_uniform_grants_per_cell_time,62.495
clos_sch,cell_area_um2,12120.1
clos_sch,core_area_um2,25559.4
clos_sch,die_area_um2,25615.9
clos_sch,excepted_endpoints,744
clos_sch,exceptions,15
clos_sch,hold_slack_ns,0.002029
clos_sch,max_delays_ns,15.666
clos_sch,period_ns,1.111
clos_sch,power_mw,75.6388
clos_sch,setup_slack_ns,0.060344
clos_sch,synth_cells,74883
clos_sch,timed_endpoints,48790
clos_sch,wire_length_um,680625
clos_sch_1ghz,bench_backlog_grants_per_cell_time,64
clos_sch_1ghz,bench_match_interval_cycles,16
clos_sch_1ghz,bench_peak_grants,62
clos_sch_1ghz,bench_rotating_grants_per_cell_time,63.007
clos_sch_1ghz,bench_uncontended_latency_cycles,37
clos_sch_1ghz,bench_uniform_grants_per_cell_time,62.495
clos_sch_1ghz,cell_area_um2,12252.3
clos_sch_1ghz,core_area_um2,25559.4
clos_sch_1ghz,die_area_um2,25615.9
clos_sch_1ghz,excepted_endpoints,744
clos_sch_1ghz,exceptions,15
clos_sch_1ghz,hold_slack_ns,0.004664
clos_sch_1ghz,max_delays_ns,15.555
clos_sch_1ghz,period_ns,1
clos_sch_1ghz,power_mw,85.1027
clos_sch_1ghz,setup_slack_ns,0.03279
clos_sch_1ghz,synth_cells,74883
clos_sch_1ghz,timed_endpoints,48790
clos_sch_1ghz,wire_length_um,681296
clos_sch_eco,bench_backlog_grants_per_cell_time,64
clos_sch_eco,bench_match_interval_cycles,16
clos_sch_eco,bench_peak_grants,62
clos_sch_eco,bench_rotating_grants_per_cell_time,63.007
clos_sch_eco,bench_uncontended_latency_cycles,37
clos_sch_eco,bench_uniform_grants_per_cell_time,62.495
clos_sch_eco,cell_area_um2,12122
clos_sch_eco,core_area_um2,25559.4
clos_sch_eco,die_area_um2,25615.9
clos_sch_eco,eco_changed_pct,0.0205105
clos_sch_eco,excepted_endpoints,744
clos_sch_eco,exceptions,15
clos_sch_eco,hold_slack_ns,0.002059
clos_sch_eco,max_delays_ns,15.666
clos_sch_eco,period_ns,1.111
clos_sch_eco,power_mw,75.9082
clos_sch_eco,setup_slack_ns,0.032824
clos_sch_eco,synth_cells,74883
clos_sch_eco,timed_endpoints,48790
clos_sch_eco,wire_length_um,680628
