name,figure,value
mlsd,bench_cycles_per_bit,32
mlsd,bench_cycles_per_bit_512,35.295
mlsd,cell_area_um2,5588.86
mlsd,core_area_um2,27665.3
mlsd,die_area_um2,28398.6
mlsd,excepted_endpoints,5649
mlsd,exceptions,18
mlsd,hold_slack_ns,0.009012
mlsd,max_delays_ns,1.19
mlsd,multicycles,1
mlsd,period_ns,1.19
mlsd,power_mw,37.8105
mlsd,setup_slack_ns,0.047019
mlsd,synth_cells,33618
mlsd,timed_endpoints,33641
mlsd,wire_length_um,325607
