name,figure,value
assabet_voq,bench_cycles_per_enqueue,2
assabet_voq,bench_cycles_per_release,2
assabet_voq,bench_one_bank_cycles_per_release,2
assabet_voq,bench_release_latency_cycles,6
assabet_voq,bench_single_queue_cycles_per_release,2
assabet_voq,bench_two_class_cycles_per_release,2
assabet_voq,cell_area_um2,292437
assabet_voq,core_area_um2,2.40963e+06
assabet_voq,die_area_um2,2.44383e+06
assabet_voq,excepted_endpoints,8
assabet_voq,exceptions,6
assabet_voq,hold_slack_ns,0.060756
assabet_voq,max_delays_ns,3
assabet_voq,period_ns,13.333
assabet_voq,power_mw,70.1303
assabet_voq,setup_slack_ns,0.233192
assabet_voq,synth_cells,27175
assabet_voq,timed_endpoints,16832
assabet_voq,wire_length_um,1.83448e+06
