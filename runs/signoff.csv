name,figure,value
meander,bench_idle_end_ns,203150
meander,bench_idle_start_ns,200150
meander,bench_latency_cycles,586
meander,bench_load_end_ns,149037
meander,bench_load_start_ns,132653
meander,bench_throughput_permille,1000
meander,cell_area_um2,1.44919e+06
meander,core_area_um2,3.88554e+06
meander,die_area_um2,3.97319e+06
meander,excepted_endpoints,3363
meander,exceptions,19
meander,hold_slack_ns,0.043341
meander,max_delays_ns,69.9688
meander,multicycles,3
meander,period_ns,7.692
meander,power_mw,129.211
meander,setup_slack_ns,0.569626
meander,synth_cells,77460
meander,timed_endpoints,47673
meander,wire_length_um,3.96732e+06
