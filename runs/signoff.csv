name,figure,value
ptw,bench_cycles,5546
ptw,bench_lines_per_kcycle,953
ptw,bench_misses_per_kcycle,952
ptw,bench_replies_per_kcycle,952
ptw,bench_virus_end_ns,6289
ptw,bench_virus_line_rate,0.792
ptw,bench_virus_miss_rate,0.685
ptw,bench_virus_snoop_rate,1
ptw,bench_virus_start_ns,1585
ptw,bench_virus_toggle,0.5
ptw,cell_area_um2,10703
ptw,core_area_um2,34390.1
ptw,die_area_um2,35283.6
ptw,excepted_endpoints,7974
ptw,exceptions,10
ptw,hold_slack_ns,0.005215
ptw,max_delays_ns,1.176
ptw,period_ns,1.176
ptw,power_mw,46.4193
ptw,setup_slack_ns,0.183332
ptw,synth_cells,59514
ptw,timed_endpoints,55308
ptw,wire_length_um,819372
ptw-eco1,bench_cycles,5546
ptw-eco1,bench_lines_per_kcycle,953
ptw-eco1,bench_misses_per_kcycle,952
ptw-eco1,bench_replies_per_kcycle,952
ptw-eco1,bench_virus_end_ns,6289
ptw-eco1,bench_virus_line_rate,0.792
ptw-eco1,bench_virus_miss_rate,0.685
ptw-eco1,bench_virus_snoop_rate,1
ptw-eco1,bench_virus_start_ns,1585
ptw-eco1,bench_virus_toggle,0.5
ptw-eco1,cell_area_um2,11053.4
ptw-eco1,core_area_um2,34390.1
ptw-eco1,die_area_um2,35283.6
ptw-eco1,excepted_endpoints,7972
ptw-eco1,exceptions,10
ptw-eco1,hold_slack_ns,0.009206
ptw-eco1,max_delays_ns,1.176
ptw-eco1,period_ns,1.176
ptw-eco1,power_mw,46.38
ptw-eco1,setup_slack_ns,0.02246
ptw-eco1,synth_cells,59396
ptw-eco1,timed_endpoints,55144
ptw-eco1,wire_length_um,795288
ptw_1000,bench_cycles,5816
ptw_1000,bench_lines_per_kcycle,956
ptw_1000,bench_misses_per_kcycle,956
ptw_1000,bench_replies_per_kcycle,956
ptw_1000,bench_virus_end_ns,5566
ptw_1000,bench_virus_line_rate,0.794
ptw_1000,bench_virus_miss_rate,0.662
ptw_1000,bench_virus_snoop_rate,1
ptw_1000,bench_virus_start_ns,1582
ptw_1000,bench_virus_toggle,0.5
ptw_1000,cell_area_um2,10703
ptw_1000,core_area_um2,34390.1
ptw_1000,die_area_um2,35283.6
ptw_1000,excepted_endpoints,7974
ptw_1000,exceptions,10
ptw_1000,hold_slack_ns,0.005215
ptw_1000,max_delays_ns,1
ptw_1000,period_ns,1
ptw_1000,power_mw,54.6389
ptw_1000,setup_slack_ns,0.027973
ptw_1000,synth_cells,59514
ptw_1000,timed_endpoints,55308
ptw_1000,wire_length_um,819372
