name,figure,value
loimaa,bench_cycles,26031
loimaa,bench_latency_cycles,3
loimaa,bench_output_interval_cycles,4
loimaa,cell_area_um2,1.0169e+06
loimaa,core_area_um2,2.70608e+06
loimaa,die_area_um2,2.7848e+06
loimaa,excepted_endpoints,12364
loimaa,exceptions,10
loimaa,hold_slack_ns,0.140624
loimaa,max_delays_ns,27.299
loimaa,period_ns,7.299
loimaa,power_mw,49.7353
loimaa,setup_slack_ns,0.401377
loimaa,synth_cells,60786
loimaa,timed_endpoints,37086
loimaa,wire_length_um,3.60435e+06
loimaa_revb,bench_cycles,26031
loimaa_revb,bench_latency_cycles,3
loimaa_revb,bench_output_interval_cycles,4
loimaa_revb,cell_area_um2,1.01811e+06
loimaa_revb,core_area_um2,2.70608e+06
loimaa_revb,die_area_um2,2.7848e+06
loimaa_revb,excepted_endpoints,12364
loimaa_revb,exceptions,10
loimaa_revb,hold_slack_ns,0.136636
loimaa_revb,max_delays_ns,27.299
loimaa_revb,moved_share,0.037283
loimaa_revb,period_ns,7.299
loimaa_revb,power_mw,49.8884
loimaa_revb,setup_slack_ns,0.413229
loimaa_revb,synth_cells,60786
loimaa_revb,timed_endpoints,37086
loimaa_revb,wire_length_um,3.57713e+06
