name,figure,value
assabet_voq,bench_cycles_per_enqueue,2
assabet_voq,bench_cycles_per_release,1.997
assabet_voq,bench_release_latency_cycles,6
assabet_voq,bench_single_queue_cycles_per_release,2
assabet_voq,cell_area_um2,374216
assabet_voq,core_area_um2,2.53646e+06
assabet_voq,die_area_um2,2.57129e+06
assabet_voq,excepted_endpoints,12
assabet_voq,exceptions,6
assabet_voq,hold_slack_ns,0.049857
assabet_voq,max_delays_ns,3
assabet_voq,period_ns,13.333
assabet_voq,power_mw,73.3096
assabet_voq,setup_slack_ns,0.052662
assabet_voq,synth_cells,35552
assabet_voq,timed_endpoints,18986
assabet_voq,wire_length_um,2.50275e+06
