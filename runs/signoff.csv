name,figure,value
loimaa,bench_cycles,26031
loimaa,bench_latency_cycles,3
loimaa,bench_output_interval_cycles,4
loimaa,cell_area_um2,964622
loimaa,core_area_um2,2.70608e+06
loimaa,die_area_um2,2.7848e+06
loimaa,excepted_endpoints,12210
loimaa,exceptions,10
loimaa,hold_slack_ns,0.10878
loimaa,max_delays_ns,27.299
loimaa,period_ns,7.299
loimaa,power_mw,68.6762
loimaa,setup_slack_ns,0.226452
loimaa,synth_cells,59847
loimaa,timed_endpoints,36872
loimaa,wire_length_um,3.66838e+06
loimaa_revb,bench_cycles,26031
loimaa_revb,bench_latency_cycles,3
loimaa_revb,bench_output_interval_cycles,4
loimaa_revb,cell_area_um2,968269
loimaa_revb,core_area_um2,2.70608e+06
loimaa_revb,die_area_um2,2.7848e+06
loimaa_revb,excepted_endpoints,12210
loimaa_revb,exceptions,10
loimaa_revb,hold_slack_ns,0.109561
loimaa_revb,max_delays_ns,27.299
loimaa_revb,moved_share,0.0392356
loimaa_revb,period_ns,7.299
loimaa_revb,power_mw,69.2558
loimaa_revb,setup_slack_ns,0.306859
loimaa_revb,synth_cells,59847
loimaa_revb,timed_endpoints,36872
loimaa_revb,wire_length_um,3.67195e+06
