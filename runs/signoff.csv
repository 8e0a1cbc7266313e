name,figure,value
kapok_trig,bench_decoded_mbps,6001.3
kapok_trig,bench_drop_fraction,0.2422
kapok_trig,bench_interpolators,6
kapok_trig,bench_trigger_latency_cycles,12.2
kapok_trig,cell_area_um2,10088.5
kapok_trig,core_area_um2,23928.2
kapok_trig,decoded_mbps_per_interpolator,1000.22
kapok_trig,die_area_um2,24604
kapok_trig,excepted_endpoints,1120
kapok_trig,exceptions,22
kapok_trig,hold_slack_ns,0.004817
kapok_trig,max_delays_ns,1.5
kapok_trig,period_ns,1
kapok_trig,power_mw,86.5334
kapok_trig,setup_slack_ns,0
kapok_trig,synth_cells,69350
kapok_trig,timed_endpoints,40496
kapok_trig,wire_length_um,408257
kapok_trig_2_0,bench_decoded_mbps,6001.3
kapok_trig_2_0,bench_drop_fraction,0.2422
kapok_trig_2_0,bench_interpolators,6
kapok_trig_2_0,bench_trigger_latency_cycles,12.2
kapok_trig_2_0,cell_area_um2,10160
kapok_trig_2_0,core_area_um2,23928.2
kapok_trig_2_0,decoded_mbps_per_interpolator,1000.22
kapok_trig_2_0,die_area_um2,24604
kapok_trig_2_0,excepted_endpoints,1118
kapok_trig_2_0,exceptions,22
kapok_trig_2_0,hold_slack_ns,0.006395
kapok_trig_2_0,max_delays_ns,1.5
kapok_trig_2_0,period_ns,1
kapok_trig_2_0,power_mw,86.6722
kapok_trig_2_0,setup_slack_ns,0
kapok_trig_2_0,synth_cells,70014
kapok_trig_2_0,timed_endpoints,40476
kapok_trig_2_0,wire_length_um,416941
kapok_trig_2_1,bench_decoded_mbps,6001.3
kapok_trig_2_1,bench_drop_fraction,0.2422
kapok_trig_2_1,bench_interpolators,6
kapok_trig_2_1,bench_trigger_latency_cycles,12.2
kapok_trig_2_1,cell_area_um2,10063.7
kapok_trig_2_1,core_area_um2,23928.2
kapok_trig_2_1,decoded_mbps_per_interpolator,1000.22
kapok_trig_2_1,die_area_um2,24604
kapok_trig_2_1,excepted_endpoints,1118
kapok_trig_2_1,exceptions,22
kapok_trig_2_1,hold_slack_ns,0.004368
kapok_trig_2_1,max_delays_ns,1.5
kapok_trig_2_1,period_ns,1
kapok_trig_2_1,power_mw,86.6225
kapok_trig_2_1,setup_slack_ns,0
kapok_trig_2_1,synth_cells,69236
kapok_trig_2_1,timed_endpoints,40478
kapok_trig_2_1,wire_length_um,405787
kapok_trig_eco,bench_decoded_mbps,6001.3
kapok_trig_eco,bench_drop_fraction,0.2422
kapok_trig_eco,bench_interpolators,6
kapok_trig_eco,bench_trigger_latency_cycles,12.2
kapok_trig_eco,cell_area_um2,10172.5
kapok_trig_eco,core_area_um2,23928.2
kapok_trig_eco,decoded_mbps_per_interpolator,1000.22
kapok_trig_eco,die_area_um2,24604
kapok_trig_eco,excepted_endpoints,1120
kapok_trig_eco,exceptions,22
kapok_trig_eco,hold_slack_ns,0.008376
kapok_trig_eco,max_delays_ns,1.5
kapok_trig_eco,period_ns,1
kapok_trig_eco,power_mw,86.6972
kapok_trig_eco,setup_slack_ns,0
kapok_trig_eco,synth_cells,69448
kapok_trig_eco,timed_endpoints,40544
kapok_trig_eco,wire_length_um,437160
