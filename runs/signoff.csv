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
