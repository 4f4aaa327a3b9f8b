name,figure,value
turda_dsc,bench_cycles,36834
turda_dsc,bench_samples_per_cycle,2
turda_dsc,cell_area_um2,5999.76
turda_dsc,core_area_um2,35059.7
turda_dsc,die_area_um2,35183.8
turda_dsc,excepted_endpoints,656
turda_dsc,exceptions,13
turda_dsc,hold_slack_ns,0.002862
turda_dsc,max_delays_ns,1
turda_dsc,period_ns,2.5
turda_dsc,power_mw,51.5046
turda_dsc,setup_slack_ns,0.035062
turda_dsc,synth_cells,36886
turda_dsc,timed_endpoints,26205
turda_dsc,wire_length_um,379655
turda_dsc_compact,bench_cycles,36834
turda_dsc_compact,bench_samples_per_cycle,2
turda_dsc_compact,cell_area_um2,6088.51
turda_dsc_compact,core_area_um2,18307.6
turda_dsc_compact,die_area_um2,26999.6
turda_dsc_compact,excepted_endpoints,656
turda_dsc_compact,exceptions,13
turda_dsc_compact,hold_slack_ns,0.014902
turda_dsc_compact,max_delays_ns,1
turda_dsc_compact,period_ns,2.5
turda_dsc_compact,power_mw,51.2024
turda_dsc_compact,setup_slack_ns,0.047701
turda_dsc_compact,synth_cells,36949
turda_dsc_compact,timed_endpoints,26205
turda_dsc_compact,wire_length_um,354001
turda_dsc_compact_eco3,bench_cycles,36834
turda_dsc_compact_eco3,bench_samples_per_cycle,2
turda_dsc_compact_eco3,cell_area_um2,6130.06
turda_dsc_compact_eco3,core_area_um2,18307.6
turda_dsc_compact_eco3,die_area_um2,26999.6
turda_dsc_compact_eco3,excepted_endpoints,656
turda_dsc_compact_eco3,exceptions,13
turda_dsc_compact_eco3,hold_slack_ns,0.015053
turda_dsc_compact_eco3,max_delays_ns,1
turda_dsc_compact_eco3,period_ns,2.5
turda_dsc_compact_eco3,power_mw,51.3077
turda_dsc_compact_eco3,setup_slack_ns,0.046594
turda_dsc_compact_eco3,synth_cells,37034
turda_dsc_compact_eco3,timed_endpoints,26209
turda_dsc_compact_eco3,wire_length_um,349665
turda_dsc_eco1,bench_cycles,36834
turda_dsc_eco1,bench_samples_per_cycle,2
turda_dsc_eco1,cell_area_um2,6004.2
turda_dsc_eco1,core_area_um2,35059.7
turda_dsc_eco1,die_area_um2,35183.8
turda_dsc_eco1,excepted_endpoints,656
turda_dsc_eco1,exceptions,13
turda_dsc_eco1,hold_slack_ns,0.002862
turda_dsc_eco1,max_delays_ns,1
turda_dsc_eco1,period_ns,2.5
turda_dsc_eco1,power_mw,51.5096
turda_dsc_eco1,setup_slack_ns,0.035062
turda_dsc_eco1,synth_cells,36949
turda_dsc_eco1,timed_endpoints,26205
turda_dsc_eco1,wire_length_um,380415
turda_dsc_eco1_eco3,bench_cycles,36834
turda_dsc_eco1_eco3,bench_samples_per_cycle,2
turda_dsc_eco1_eco3,cell_area_um2,6004.63
turda_dsc_eco1_eco3,core_area_um2,35059.7
turda_dsc_eco1_eco3,die_area_um2,35183.8
turda_dsc_eco1_eco3,excepted_endpoints,656
turda_dsc_eco1_eco3,exceptions,13
turda_dsc_eco1_eco3,hold_slack_ns,0.001431
turda_dsc_eco1_eco3,max_delays_ns,1
turda_dsc_eco1_eco3,period_ns,2.5
turda_dsc_eco1_eco3,power_mw,51.0127
turda_dsc_eco1_eco3,setup_slack_ns,0.02974
turda_dsc_eco1_eco3,synth_cells,37034
turda_dsc_eco1_eco3,timed_endpoints,26209
turda_dsc_eco1_eco3,wire_length_um,365008
turda_dsc_eco2,bench_cycles,37192
turda_dsc_eco2,bench_samples_per_cycle,2
turda_dsc_eco2,cell_area_um2,6097.87
turda_dsc_eco2,core_area_um2,18307.6
turda_dsc_eco2,die_area_um2,26999.6
turda_dsc_eco2,excepted_endpoints,654
turda_dsc_eco2,exceptions,13
turda_dsc_eco2,hold_slack_ns,0.010346
turda_dsc_eco2,max_delays_ns,0.909
turda_dsc_eco2,period_ns,2.5
turda_dsc_eco2,power_mw,50.5622
turda_dsc_eco2,setup_slack_ns,0.038628
turda_dsc_eco2,synth_cells,36456
turda_dsc_eco2,timed_endpoints,26251
turda_dsc_eco2,wire_length_um,357224
turda_dsc_eco2_eco3,bench_cycles,37192
turda_dsc_eco2_eco3,bench_samples_per_cycle,2
turda_dsc_eco2_eco3,cell_area_um2,6158.81
turda_dsc_eco2_eco3,core_area_um2,18307.6
turda_dsc_eco2_eco3,die_area_um2,26999.6
turda_dsc_eco2_eco3,excepted_endpoints,654
turda_dsc_eco2_eco3,exceptions,13
turda_dsc_eco2_eco3,hold_slack_ns,0.01262
turda_dsc_eco2_eco3,max_delays_ns,0.909
turda_dsc_eco2_eco3,period_ns,2.5
turda_dsc_eco2_eco3,power_mw,50.474
turda_dsc_eco2_eco3,setup_slack_ns,0.033355
turda_dsc_eco2_eco3,synth_cells,36478
turda_dsc_eco2_eco3,timed_endpoints,26255
turda_dsc_eco2_eco3,wire_length_um,344390
turda_dsc_eco3,bench_cycles,36834
turda_dsc_eco3,bench_samples_per_cycle,2
turda_dsc_eco3,cell_area_um2,5984.29
turda_dsc_eco3,core_area_um2,35059.7
turda_dsc_eco3,die_area_um2,35183.8
turda_dsc_eco3,excepted_endpoints,656
turda_dsc_eco3,exceptions,13
turda_dsc_eco3,hold_slack_ns,0.001054
turda_dsc_eco3,max_delays_ns,1
turda_dsc_eco3,period_ns,2.5
turda_dsc_eco3,power_mw,51.3955
turda_dsc_eco3,setup_slack_ns,0.036417
turda_dsc_eco3,synth_cells,36665
turda_dsc_eco3,timed_endpoints,26209
turda_dsc_eco3,wire_length_um,376338
turda_dsc_fast,bench_cycles,37192
turda_dsc_fast,bench_samples_per_cycle,2
turda_dsc_fast,cell_area_um2,6002.8
turda_dsc_fast,core_area_um2,18307.6
turda_dsc_fast,die_area_um2,26999.6
turda_dsc_fast,excepted_endpoints,654
turda_dsc_fast,exceptions,13
turda_dsc_fast,hold_slack_ns,0.010744
turda_dsc_fast,max_delays_ns,0.909
turda_dsc_fast,period_ns,2.5
turda_dsc_fast,power_mw,50.3195
turda_dsc_fast,setup_slack_ns,0.046318
turda_dsc_fast,synth_cells,36533
turda_dsc_fast,timed_endpoints,26243
turda_dsc_fast,wire_length_um,339142
turda_dsc_fast_eco3,bench_cycles,37192
turda_dsc_fast_eco3,bench_samples_per_cycle,2
turda_dsc_fast_eco3,cell_area_um2,6031.5
turda_dsc_fast_eco3,core_area_um2,18307.6
turda_dsc_fast_eco3,die_area_um2,26999.6
turda_dsc_fast_eco3,excepted_endpoints,654
turda_dsc_fast_eco3,exceptions,13
turda_dsc_fast_eco3,hold_slack_ns,0.009759
turda_dsc_fast_eco3,max_delays_ns,0.909
turda_dsc_fast_eco3,period_ns,2.5
turda_dsc_fast_eco3,power_mw,50.3049
turda_dsc_fast_eco3,setup_slack_ns,0.018563
turda_dsc_fast_eco3,synth_cells,36633
turda_dsc_fast_eco3,timed_endpoints,26247
turda_dsc_fast_eco3,wire_length_um,344702
turda_dsc_low_power,bench_cycles,36834
turda_dsc_low_power,bench_samples_per_cycle,2
turda_dsc_low_power,cell_area_um2,5984.11
turda_dsc_low_power,core_area_um2,18307.6
turda_dsc_low_power,die_area_um2,26999.6
turda_dsc_low_power,excepted_endpoints,654
turda_dsc_low_power,exceptions,13
turda_dsc_low_power,hold_slack_ns,0.01129
turda_dsc_low_power,max_delays_ns,1
turda_dsc_low_power,period_ns,2.5
turda_dsc_low_power,power_mw,48.6858
turda_dsc_low_power,setup_slack_ns,0.038681
turda_dsc_low_power,synth_cells,36409
turda_dsc_low_power,timed_endpoints,26243
turda_dsc_low_power,wire_length_um,346286
turda_dsc_low_power_eco3,bench_cycles,36834
turda_dsc_low_power_eco3,bench_samples_per_cycle,2
turda_dsc_low_power_eco3,cell_area_um2,5986.88
turda_dsc_low_power_eco3,core_area_um2,18307.6
turda_dsc_low_power_eco3,die_area_um2,26999.6
turda_dsc_low_power_eco3,excepted_endpoints,654
turda_dsc_low_power_eco3,exceptions,13
turda_dsc_low_power_eco3,hold_slack_ns,0.013151
turda_dsc_low_power_eco3,max_delays_ns,1
turda_dsc_low_power_eco3,period_ns,2.5
turda_dsc_low_power_eco3,power_mw,48.8846
turda_dsc_low_power_eco3,setup_slack_ns,0.048144
turda_dsc_low_power_eco3,synth_cells,35828
turda_dsc_low_power_eco3,timed_endpoints,26247
turda_dsc_low_power_eco3,wire_length_um,351884
turda_dsc_spare,bench_cycles,37192
turda_dsc_spare,bench_samples_per_cycle,2
turda_dsc_spare,cell_area_um2,6097.87
turda_dsc_spare,core_area_um2,18307.6
turda_dsc_spare,die_area_um2,26999.6
turda_dsc_spare,excepted_endpoints,654
turda_dsc_spare,exceptions,13
turda_dsc_spare,hold_slack_ns,0.010346
turda_dsc_spare,max_delays_ns,0.909
turda_dsc_spare,period_ns,2.5
turda_dsc_spare,power_mw,50.5612
turda_dsc_spare,setup_slack_ns,0.038628
turda_dsc_spare,synth_cells,36095
turda_dsc_spare,timed_endpoints,26243
turda_dsc_spare,wire_length_um,356951
turda_dsc_spare_eco3,bench_cycles,37192
turda_dsc_spare_eco3,bench_samples_per_cycle,2
turda_dsc_spare_eco3,cell_area_um2,6158.81
turda_dsc_spare_eco3,core_area_um2,18307.6
turda_dsc_spare_eco3,die_area_um2,26999.6
turda_dsc_spare_eco3,excepted_endpoints,654
turda_dsc_spare_eco3,exceptions,13
turda_dsc_spare_eco3,hold_slack_ns,0.01262
turda_dsc_spare_eco3,max_delays_ns,0.909
turda_dsc_spare_eco3,period_ns,2.5
turda_dsc_spare_eco3,power_mw,50.473
turda_dsc_spare_eco3,setup_slack_ns,0.033355
turda_dsc_spare_eco3,synth_cells,37176
turda_dsc_spare_eco3,timed_endpoints,26247
turda_dsc_spare_eco3,wire_length_um,344033
