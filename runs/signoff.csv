name,figure,value
graupel_pair,bench_cycles,12499
graupel_pair,bench_first_beat_cycles,332
graupel_pair,bench_pulse_interval_cycles,600
graupel_pair,cell_area_um2,23667
graupel_pair,core_area_um2,2.55813e+06
graupel_pair,die_area_um2,2.65655e+06
graupel_pair,excepted_endpoints,16
graupel_pair,exceptions,4
graupel_pair,hold_slack_ns,0.139964
graupel_pair,max_delays_ns,48
graupel_pair,period_ns,8
graupel_pair,power_mw,42.9424
graupel_pair,setup_slack_ns,0.645837
graupel_pair,synth_cells,0
graupel_pair,timed_endpoints,794
graupel_pair,wire_length_um,30132.9
graupel_pair_eco1,bench_cycles,12499
graupel_pair_eco1,bench_first_beat_cycles,332
graupel_pair_eco1,bench_pulse_interval_cycles,600
graupel_pair_eco1,cell_area_um2,23659.8
graupel_pair_eco1,core_area_um2,2.55813e+06
graupel_pair_eco1,die_area_um2,2.65655e+06
graupel_pair_eco1,excepted_endpoints,16
graupel_pair_eco1,exceptions,4
graupel_pair_eco1,hold_slack_ns,0.161918
graupel_pair_eco1,max_delays_ns,48
graupel_pair_eco1,period_ns,8
graupel_pair_eco1,power_mw,42.9694
graupel_pair_eco1,setup_slack_ns,0.973406
graupel_pair_eco1,synth_cells,0
graupel_pair_eco1,timed_endpoints,794
graupel_pair_eco1,wire_length_um,30085.9
graupel_pair_eco2,bench_cycles,12499
graupel_pair_eco2,bench_first_beat_cycles,332
graupel_pair_eco2,bench_pulse_interval_cycles,600
graupel_pair_eco2,cell_area_um2,23638
graupel_pair_eco2,core_area_um2,2.55813e+06
graupel_pair_eco2,die_area_um2,2.65655e+06
graupel_pair_eco2,excepted_endpoints,16
graupel_pair_eco2,exceptions,4
graupel_pair_eco2,hold_slack_ns,0.155801
graupel_pair_eco2,max_delays_ns,48
graupel_pair_eco2,period_ns,8
graupel_pair_eco2,power_mw,43.1394
graupel_pair_eco2,setup_slack_ns,0.994089
graupel_pair_eco2,synth_cells,0
graupel_pair_eco2,timed_endpoints,794
graupel_pair_eco2,wire_length_um,29932.3
graupel_pair_eco3,bench_cycles,12499
graupel_pair_eco3,bench_first_beat_cycles,332
graupel_pair_eco3,bench_pulse_interval_cycles,600
graupel_pair_eco3,cell_area_um2,23638
graupel_pair_eco3,core_area_um2,2.55813e+06
graupel_pair_eco3,die_area_um2,2.65655e+06
graupel_pair_eco3,excepted_endpoints,16
graupel_pair_eco3,exceptions,4
graupel_pair_eco3,hold_slack_ns,0.15443
graupel_pair_eco3,max_delays_ns,48
graupel_pair_eco3,period_ns,8
graupel_pair_eco3,power_mw,43.1445
graupel_pair_eco3,setup_slack_ns,0.995851
graupel_pair_eco3,synth_cells,0
graupel_pair_eco3,timed_endpoints,794
graupel_pair_eco3,wire_length_um,29932.3
graupel_pair_f150,bench_cycles,12503
graupel_pair_f150,bench_first_beat_cycles,336
graupel_pair_f150,bench_pulse_interval_cycles,600
graupel_pair_f150,cell_area_um2,22424.2
graupel_pair_f150,core_area_um2,3.01236e+06
graupel_pair_f150,die_area_um2,3.11909e+06
graupel_pair_f150,excepted_endpoints,16
graupel_pair_f150,exceptions,4
graupel_pair_f150,hold_slack_ns,0.192667
graupel_pair_f150,max_delays_ns,46.666
graupel_pair_f150,period_ns,6.666
graupel_pair_f150,power_mw,34.1052
graupel_pair_f150,setup_slack_ns,0.342256
graupel_pair_f150,synth_cells,0
graupel_pair_f150,timed_endpoints,794
graupel_pair_f150,wire_length_um,28941.8
graupel_pair_r2,bench_cycles,12499
graupel_pair_r2,bench_first_beat_cycles,332
graupel_pair_r2,bench_pulse_interval_cycles,600
graupel_pair_r2,cell_area_um2,23048.3
graupel_pair_r2,core_area_um2,2.55813e+06
graupel_pair_r2,die_area_um2,2.65655e+06
graupel_pair_r2,excepted_endpoints,16
graupel_pair_r2,exceptions,4
graupel_pair_r2,hold_slack_ns,0.124942
graupel_pair_r2,max_delays_ns,48
graupel_pair_r2,period_ns,8
graupel_pair_r2,power_mw,31.8869
graupel_pair_r2,setup_slack_ns,0.680485
graupel_pair_r2,synth_cells,0
graupel_pair_r2,timed_endpoints,794
graupel_pair_r2,wire_length_um,29430.8
graupel_pair_r4,bench_cycles,12503
graupel_pair_r4,bench_first_beat_cycles,336
graupel_pair_r4,bench_pulse_interval_cycles,600
graupel_pair_r4,cell_area_um2,22690.9
graupel_pair_r4,core_area_um2,2.79012e+06
graupel_pair_r4,die_area_um2,2.89288e+06
graupel_pair_r4,excepted_endpoints,16
graupel_pair_r4,exceptions,4
graupel_pair_r4,hold_slack_ns,0.224878
graupel_pair_r4,max_delays_ns,46.666
graupel_pair_r4,period_ns,6.666
graupel_pair_r4,power_mw,33.2866
graupel_pair_r4,setup_slack_ns,0.312639
graupel_pair_r4,synth_cells,0
graupel_pair_r4,timed_endpoints,794
graupel_pair_r4,wire_length_um,29043.4
graupel_pte,bench_dropped_pulses,0
graupel_pte,bench_first_beat_cycles,438
graupel_pte,bench_reported_pulses,20
graupel_pte,bench_traffic_end_ns,193952
graupel_pte,bench_traffic_start_ns,97792
graupel_pte,cell_area_um2,381748
graupel_pte,core_area_um2,1.18305e+06
graupel_pte,die_area_um2,1.20094e+06
graupel_pte,excepted_endpoints,342
graupel_pte,exceptions,6
graupel_pte,hold_slack_ns,0.081925
graupel_pte,max_delays_ns,48
graupel_pte,period_ns,8
graupel_pte,power_mw,20.9241
graupel_pte,setup_slack_ns,0.467545
graupel_pte,synth_cells,13712
graupel_pte,timed_endpoints,15613
graupel_pte,wire_length_um,1.19949e+06
graupel_pte_eco1,bench_dropped_pulses,0
graupel_pte_eco1,bench_first_beat_cycles,438
graupel_pte_eco1,bench_reported_pulses,20
graupel_pte_eco1,bench_traffic_end_ns,193952
graupel_pte_eco1,bench_traffic_start_ns,97792
graupel_pte_eco1,cell_area_um2,385101
graupel_pte_eco1,core_area_um2,1.18305e+06
graupel_pte_eco1,die_area_um2,1.20094e+06
graupel_pte_eco1,excepted_endpoints,342
graupel_pte_eco1,exceptions,6
graupel_pte_eco1,hold_slack_ns,0.081273
graupel_pte_eco1,max_delays_ns,48
graupel_pte_eco1,period_ns,8
graupel_pte_eco1,power_mw,20.9384
graupel_pte_eco1,setup_slack_ns,0.152818
graupel_pte_eco1,synth_cells,13948
graupel_pte_eco1,timed_endpoints,15613
graupel_pte_eco1,wire_length_um,1.24303e+06
graupel_pte_eco2,bench_dropped_pulses,0
graupel_pte_eco2,bench_first_beat_cycles,438
graupel_pte_eco2,bench_reported_pulses,20
graupel_pte_eco2,bench_traffic_end_ns,193952
graupel_pte_eco2,bench_traffic_start_ns,97792
graupel_pte_eco2,cell_area_um2,391996
graupel_pte_eco2,core_area_um2,1.18305e+06
graupel_pte_eco2,die_area_um2,1.20094e+06
graupel_pte_eco2,excepted_endpoints,342
graupel_pte_eco2,exceptions,6
graupel_pte_eco2,hold_slack_ns,0.081267
graupel_pte_eco2,max_delays_ns,48
graupel_pte_eco2,period_ns,8
graupel_pte_eco2,power_mw,21.0241
graupel_pte_eco2,setup_slack_ns,0.153493
graupel_pte_eco2,synth_cells,13948
graupel_pte_eco2,timed_endpoints,15613
graupel_pte_eco2,wire_length_um,1.24895e+06
graupel_pte_eco3,bench_dropped_pulses,0
graupel_pte_eco3,bench_first_beat_cycles,438
graupel_pte_eco3,bench_reported_pulses,20
graupel_pte_eco3,bench_traffic_end_ns,193952
graupel_pte_eco3,bench_traffic_start_ns,97792
graupel_pte_eco3,cell_area_um2,391996
graupel_pte_eco3,core_area_um2,1.18305e+06
graupel_pte_eco3,die_area_um2,1.20094e+06
graupel_pte_eco3,excepted_endpoints,342
graupel_pte_eco3,exceptions,6
graupel_pte_eco3,hold_slack_ns,0.081262
graupel_pte_eco3,max_delays_ns,48
graupel_pte_eco3,period_ns,8
graupel_pte_eco3,power_mw,21.0268
graupel_pte_eco3,setup_slack_ns,0.151953
graupel_pte_eco3,synth_cells,13981
graupel_pte_eco3,timed_endpoints,15619
graupel_pte_eco3,wire_length_um,1.25442e+06
graupel_pte_f150,bench_dropped_pulses,0
graupel_pte_f150,bench_first_beat_cycles,442
graupel_pte_f150,bench_reported_pulses,20
graupel_pte_f150,bench_traffic_end_ns,177649
graupel_pte_f150,bench_traffic_start_ns,97524
graupel_pte_f150,cell_area_um2,455093
graupel_pte_f150,core_area_um2,1.40183e+06
graupel_pte_f150,die_area_um2,1.4211e+06
graupel_pte_f150,excepted_endpoints,342
graupel_pte_f150,exceptions,6
graupel_pte_f150,hold_slack_ns,0.089736
graupel_pte_f150,max_delays_ns,46.666
graupel_pte_f150,period_ns,6.666
graupel_pte_f150,power_mw,16.4667
graupel_pte_f150,setup_slack_ns,0.413893
graupel_pte_f150,synth_cells,15506
graupel_pte_f150,timed_endpoints,18356
graupel_pte_f150,wire_length_um,1.55615e+06
graupel_pte_r2,bench_dropped_pulses,0
graupel_pte_r2,bench_first_beat_cycles,438
graupel_pte_r2,bench_reported_pulses,20
graupel_pte_r2,bench_traffic_end_ns,193952
graupel_pte_r2,bench_traffic_start_ns,97792
graupel_pte_r2,cell_area_um2,399774
graupel_pte_r2,core_area_um2,1.18305e+06
graupel_pte_r2,die_area_um2,1.20094e+06
graupel_pte_r2,excepted_endpoints,342
graupel_pte_r2,exceptions,6
graupel_pte_r2,hold_slack_ns,0.091467
graupel_pte_r2,max_delays_ns,48
graupel_pte_r2,period_ns,8
graupel_pte_r2,power_mw,15.4
graupel_pte_r2,setup_slack_ns,0.471321
graupel_pte_r2,synth_cells,14461
graupel_pte_r2,timed_endpoints,15889
graupel_pte_r2,wire_length_um,1.23342e+06
graupel_pte_r4,bench_dropped_pulses,0
graupel_pte_r4,bench_first_beat_cycles,442
graupel_pte_r4,bench_reported_pulses,20
graupel_pte_r4,bench_traffic_end_ns,177649
graupel_pte_r4,bench_traffic_start_ns,97524
graupel_pte_r4,cell_area_um2,430477
graupel_pte_r4,core_area_um2,1.29205e+06
graupel_pte_r4,die_area_um2,1.3122e+06
graupel_pte_r4,excepted_endpoints,342
graupel_pte_r4,exceptions,6
graupel_pte_r4,hold_slack_ns,0.090258
graupel_pte_r4,max_delays_ns,46.666
graupel_pte_r4,period_ns,6.666
graupel_pte_r4,power_mw,16.0672
graupel_pte_r4,setup_slack_ns,0.52719
graupel_pte_r4,synth_cells,15506
graupel_pte_r4,timed_endpoints,18356
graupel_pte_r4,wire_length_um,1.49951e+06
