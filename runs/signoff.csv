name,figure,value
meander,bench_idle_end_ns,203150
meander,bench_idle_start_ns,200150
meander,bench_latency_cycles,586
meander,bench_load_end_ns,149037
meander,bench_load_start_ns,132653
meander,bench_throughput_permille,1000
meander,cell_area_um2,1.47032e+06
meander,core_area_um2,3.88554e+06
meander,die_area_um2,3.97319e+06
meander,excepted_endpoints,3371
meander,exceptions,19
meander,hold_slack_ns,0.034914
meander,max_delays_ns,69.9688
meander,multicycles,3
meander,period_ns,7.692
meander,power_mw,129.562
meander,setup_slack_ns,0.529232
meander,synth_cells,77667
meander,timed_endpoints,47989
meander,wire_length_um,4.05761e+06
meander-eco,bench_idle_end_ns,203150
meander-eco,bench_idle_start_ns,200150
meander-eco,bench_latency_cycles,586
meander-eco,bench_load_end_ns,149037
meander-eco,bench_load_start_ns,132653
meander-eco,bench_throughput_permille,1000
meander-eco,cell_area_um2,1.47032e+06
meander-eco,core_area_um2,3.88554e+06
meander-eco,die_area_um2,3.97319e+06
meander-eco,eco_instances,23
meander-eco,excepted_endpoints,3371
meander-eco,exceptions,19
meander-eco,hold_slack_ns,0.034914
meander-eco,max_delays_ns,69.9688
meander-eco,multicycles,3
meander-eco,period_ns,7.692
meander-eco,power_mw,129.629
meander-eco,setup_slack_ns,0.529232
meander-eco,synth_cells,77891
meander-eco,timed_endpoints,48291
meander-eco,wire_length_um,4.06558e+06
meander-rev2,base_cells_changed,0
meander-rev2,bench_idle_end_ns,203150
meander-rev2,bench_idle_start_ns,200150
meander-rev2,bench_latency_cycles,586
meander-rev2,bench_load_end_ns,149037
meander-rev2,bench_load_start_ns,132653
meander-rev2,bench_throughput_permille,1000
meander-rev2,cell_area_um2,1.47032e+06
meander-rev2,core_area_um2,3.88554e+06
meander-rev2,die_area_um2,3.97319e+06
meander-rev2,excepted_endpoints,3371
meander-rev2,exceptions,19
meander-rev2,hold_slack_ns,0.034914
meander-rev2,max_delays_ns,69.9688
meander-rev2,multicycles,3
meander-rev2,period_ns,7.692
meander-rev2,power_mw,129.67
meander-rev2,setup_slack_ns,0.529186
meander-rev2,synth_cells,77866
meander-rev2,timed_endpoints,48355
meander-rev2,wire_length_um,4.13887e+06
meander_single,bench_idle_end_ns,199211
meander_single,bench_idle_start_ns,196212
meander_single,bench_latency_cycles,586
meander_single,bench_load_end_ns,145101
meander_single,bench_load_start_ns,128717
meander_single,bench_throughput_permille,1000
meander_single,cell_area_um2,800265
meander_single,core_area_um2,2.19238e+06
meander_single,die_area_um2,2.25833e+06
meander_single,excepted_endpoints,2517
meander_single,exceptions,19
meander_single,hold_slack_ns,0.063307
meander_single,max_delays_ns,69.9688
meander_single,multicycles,3
meander_single,period_ns,7.692
meander_single,power_mw,70.9108
meander_single,setup_slack_ns,0.750619
meander_single,synth_cells,40998
meander_single,timed_endpoints,27247
meander_single,wire_length_um,2.1809e+06
