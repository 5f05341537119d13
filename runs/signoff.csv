name,figure,value
cla,bench_cycles,8275
cla,bench_fresh_page_cycles,64
cla,bench_hit_read_cycle,5
cla,bench_hit_write_cycle,5
cla,bench_lines_per_kcycle,941
cla,bench_miss_lines_per_kcycle,25
cla,bench_repacks,164
cla,bench_return_cycle,2
cla,bench_zero_read_cycle,6
cla,cell_area_um2,13948.1
cla,core_area_um2,71980.9
cla,core_aspect,1.49754
cla,die_area_um2,74365
cla,excepted_endpoints,18
cla,exceptions,7
cla,hold_slack_ns,0.002822
cla,max_delays_ns,1
cla,period_ns,1
cla,power_mw,134.171
cla,setup_slack_ns,0.011632
cla,synth_cells,72096
cla,timed_endpoints,84190
cla,wire_length_um,1.31697e+06
cla_eco1,bench_cycles,8343
cla_eco1,bench_fresh_page_cycles,64
cla_eco1,bench_hit_read_cycle,5
cla_eco1,bench_hit_write_cycle,5
cla_eco1,bench_lines_per_kcycle,941
cla_eco1,bench_miss_lines_per_kcycle,24
cla_eco1,bench_repacks,166
cla_eco1,bench_return_cycle,2
cla_eco1,bench_zero_read_cycle,6
cla_eco1,cell_area_um2,13950.3
cla_eco1,core_area_um2,71980.9
cla_eco1,core_aspect,1.49754
cla_eco1,die_area_um2,74365
cla_eco1,eco_cells,316
cla_eco1,excepted_endpoints,18
cla_eco1,exceptions,7
cla_eco1,hold_slack_ns,0.002642
cla_eco1,max_delays_ns,1
cla_eco1,period_ns,1
cla_eco1,power_mw,133.879
cla_eco1,setup_slack_ns,0.010883
cla_eco1,synth_cells,72223
cla_eco1,timed_endpoints,84190
cla_eco1,wire_length_um,1.32126e+06
cla_eco2,bench_cycles,8275
cla_eco2,bench_fresh_page_cycles,64
cla_eco2,bench_hit_read_cycle,5
cla_eco2,bench_hit_write_cycle,5
cla_eco2,bench_lines_per_kcycle,941
cla_eco2,bench_miss_lines_per_kcycle,25
cla_eco2,bench_repacks,160
cla_eco2,bench_return_cycle,2
cla_eco2,bench_zero_read_cycle,6
cla_eco2,cell_area_um2,13950.9
cla_eco2,core_area_um2,71980.9
cla_eco2,core_aspect,1.49754
cla_eco2,die_area_um2,74365
cla_eco2,eco_cells,106
cla_eco2,excepted_endpoints,18
cla_eco2,exceptions,7
cla_eco2,hold_slack_ns,0.003343
cla_eco2,max_delays_ns,1
cla_eco2,period_ns,1
cla_eco2,power_mw,134.173
cla_eco2,setup_slack_ns,0.010707
cla_eco2,synth_cells,72038
cla_eco2,timed_endpoints,84190
cla_eco2,wire_length_um,1.31839e+06
