name,figure,value
sge,bench_engines,3
sge,bench_latency_base_cycles,12
sge,bench_lookup_interval_cycles,2.66
sge,bench_virus_end_ns,14029.8
sge,bench_virus_start_ns,9537.51
sge,cell_area_um2,6359.1
sge,core_area_um2,44024.3
sge,die_area_um2,45875.4
sge,excepted_endpoints,344
sge,exceptions,10
sge,hold_slack_ns,0.00206
sge,lookup_interval_engines,7.98
sge,max_delays_ns,0.941
sge,period_ns,0.941
sge,power_mw,40.3249
sge,setup_slack_ns,0.014584
sge,synth_cells,35370
sge,timed_endpoints,36682
sge,wire_length_um,481551
sge_eco,bench_engines,3
sge_eco,bench_latency_base_cycles,12
sge_eco,bench_lookup_interval_cycles,2.66
sge_eco,bench_virus_end_ns,14029.8
sge_eco,bench_virus_start_ns,9537.51
sge_eco,cell_area_um2,6359.1
sge_eco,core_area_um2,44024.3
sge_eco,die_area_um2,45875.4
sge_eco,excepted_endpoints,344
sge_eco,exceptions,10
sge_eco,hold_slack_ns,0.00206
sge_eco,lookup_interval_engines,7.98
sge_eco,max_delays_ns,0.941
sge_eco,period_ns,0.941
sge_eco,power_mw,40.3269
sge_eco,setup_slack_ns,0.014584
sge_eco,synth_cells,35370
sge_eco,timed_endpoints,36682
sge_eco,wire_length_um,481566
