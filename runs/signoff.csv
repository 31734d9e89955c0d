name,figure,value
mlsd,bench_cycles_per_bit,22
mlsd,bench_cycles_per_bit_512,26.062
mlsd,bench_cycles_per_bit_608,22
mlsd,cell_area_um2,7152.41
mlsd,core_area_um2,36097.1
mlsd,die_area_um2,36934.1
mlsd,excepted_endpoints,3761
mlsd,exceptions,18
mlsd,hold_slack_ns,0.018566
mlsd,max_delays_ns,1.19
mlsd,multicycles,1
mlsd,period_ns,1.19
mlsd,power_mw,34.6896
mlsd,setup_slack_ns,0.079953
mlsd,synth_cells,40244
mlsd,timed_endpoints,41999
mlsd,wire_length_um,441806
mlsd_compact,bench_cycles_per_bit,22
mlsd_compact,bench_cycles_per_bit_512,26.062
mlsd_compact,bench_cycles_per_bit_608,22
mlsd_compact,cell_area_um2,7160.75
mlsd_compact,core_area_um2,31307.7
mlsd_compact,die_area_um2,32087.5
mlsd_compact,excepted_endpoints,3761
mlsd_compact,exceptions,18
mlsd_compact,hold_slack_ns,0.015177
mlsd_compact,max_delays_ns,1.19
mlsd_compact,multicycles,1
mlsd_compact,period_ns,1.19
mlsd_compact,power_mw,35.1131
mlsd_compact,setup_slack_ns,0.081145
mlsd_compact,synth_cells,40244
mlsd_compact,timed_endpoints,41999
mlsd_compact,wire_length_um,471345
