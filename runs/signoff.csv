name,figure,value
mlsd,bench_cycles_per_bit,22
mlsd,bench_cycles_per_bit_512,26.062
mlsd,bench_cycles_per_bit_608,22
mlsd,cell_area_um2,7844.48
mlsd,core_area_um2,37321.2
mlsd,die_area_um2,38172.2
mlsd,excepted_endpoints,5533
mlsd,exceptions,18
mlsd,hold_slack_ns,0.019021
mlsd,max_delays_ns,1.19
mlsd,multicycles,1
mlsd,period_ns,1.19
mlsd,power_mw,49.3905
mlsd,setup_slack_ns,0.058574
mlsd,synth_cells,45200
mlsd,timed_endpoints,43831
mlsd,wire_length_um,505975
mlsd_eco,bench_cycles_per_bit,22
mlsd_eco,bench_cycles_per_bit_512,26.062
mlsd_eco,bench_cycles_per_bit_608,22
mlsd_eco,cell_area_um2,7849.25
mlsd_eco,core_area_um2,37321.2
mlsd_eco,die_area_um2,38172.2
mlsd_eco,excepted_endpoints,3761
mlsd_eco,exceptions,18
mlsd_eco,hold_slack_ns,0.019021
mlsd_eco,max_delays_ns,1.19
mlsd_eco,multicycles,1
mlsd_eco,period_ns,1.19
mlsd_eco,power_mw,35.2117
mlsd_eco,setup_slack_ns,0.058574
mlsd_eco,synth_cells,45218
mlsd_eco,timed_endpoints,41999
mlsd_eco,wire_length_um,506044
