name,figure,value
loimaa,bench_cycles,25965
loimaa,bench_latency_cycles,3
loimaa,bench_output_interval_cycles,4
loimaa,cell_area_um2,952553
loimaa,core_area_um2,2.70608e+06
loimaa,die_area_um2,2.7848e+06
loimaa,excepted_endpoints,11768
loimaa,exceptions,10
loimaa,hold_slack_ns,0.071658
loimaa,max_delays_ns,27.299
loimaa,period_ns,7.299
loimaa,power_mw,69.3313
loimaa,setup_slack_ns,-1.0752
loimaa,synth_cells,59167
loimaa,timed_endpoints,35546
loimaa,wire_length_um,3.7756e+06
