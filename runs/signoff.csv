name,figure,value
loimaa,bench_cycles,25965
loimaa,bench_latency_cycles,3
loimaa,bench_output_interval_cycles,4
loimaa,cell_area_um2,973972
loimaa,core_area_um2,2.70608e+06
loimaa,die_area_um2,2.7848e+06
loimaa,excepted_endpoints,12178
loimaa,exceptions,10
loimaa,hold_slack_ns,0.095083
loimaa,max_delays_ns,27.299
loimaa,period_ns,7.299
loimaa,power_mw,68.648
loimaa,setup_slack_ns,0.117265
loimaa,synth_cells,59995
loimaa,timed_endpoints,36776
loimaa,wire_length_um,3.66339e+06
