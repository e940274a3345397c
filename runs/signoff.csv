name,figure,value
field_mapper,bench_samples_per_cycle,8
field_mapper,bench_traffic_end_ns,26493
field_mapper,bench_traffic_start_ns,24818
field_mapper,cell_area_um2,12429.7
field_mapper,core_area_um2,23003.7
field_mapper,die_area_um2,24361.4
field_mapper,excepted_endpoints,1030
field_mapper,exceptions,14
field_mapper,hold_slack_ns,0.007549
field_mapper,max_delays_ns,0.889
field_mapper,period_ns,0.889
field_mapper,power_mw,47.6282
field_mapper,setup_slack_ns,0.010195
field_mapper,synth_cells,83201
field_mapper,timed_endpoints,32020
field_mapper,wire_length_um,443420
field_mapper_1g2,bench_samples_per_cycle,8
field_mapper_1g2,bench_traffic_end_ns,26493
field_mapper_1g2,bench_traffic_start_ns,24818
field_mapper_1g2,cell_area_um2,13964.6
field_mapper_1g2,core_area_um2,23003.7
field_mapper_1g2,die_area_um2,24361.4
field_mapper_1g2,excepted_endpoints,1026
field_mapper_1g2,exceptions,14
field_mapper_1g2,hold_slack_ns,0.007436
field_mapper_1g2,max_delays_ns,0.833
field_mapper_1g2,period_ns,0.833
field_mapper_1g2,power_mw,49.6051
field_mapper_1g2,setup_slack_ns,0.004463
field_mapper_1g2,synth_cells,97142
field_mapper_1g2,timed_endpoints,31936
field_mapper_1g2,wire_length_um,514794
