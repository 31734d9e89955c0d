name,figure,value
mlsd,bench_cycles_per_bit,32
mlsd,bench_cycles_per_bit_512,35.295
mlsd,cell_area_um2,5677.44
mlsd,core_area_um2,27589.4
mlsd,die_area_um2,28321.8
mlsd,excepted_endpoints,4499
mlsd,exceptions,18
mlsd,hold_slack_ns,0.018388
mlsd,max_delays_ns,1.19
mlsd,multicycles,1
mlsd,period_ns,1.19
mlsd,power_mw,37.9377
mlsd,setup_slack_ns,0.055463
mlsd,synth_cells,33185
mlsd,timed_endpoints,33640
mlsd,wire_length_um,326123
