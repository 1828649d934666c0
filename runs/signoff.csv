name,figure,value
sge,bench_engines,3
sge,bench_latency_base_cycles,12
sge,bench_lookup_interval_cycles,2.66
sge,bench_virus_end_ns,13252.6
sge,bench_virus_start_ns,8760.24
sge,cell_area_um2,6513
sge,core_area_um2,44024.3
sge,die_area_um2,45875.4
sge,excepted_endpoints,16012
sge,exceptions,9
sge,hold_slack_ns,-0.026421
sge,lookup_interval_engines,7.98
sge,max_delays_ns,0.941
sge,period_ns,0.941
sge,power_mw,34.1598
sge,setup_slack_ns,-6.03846
sge,synth_cells,35408
sge,timed_endpoints,43106
sge,wire_length_um,503666
