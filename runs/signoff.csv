name,figure,value
rhea_atu,bench_hit_latency_cycles,9
rhea_atu,bench_miss_rate,0.0245
rhea_atu,bench_translations_per_cycle,1.765
rhea_atu,cell_area_um2,8974.51
rhea_atu,core_area_um2,29827
rhea_atu,die_area_um2,30581
rhea_atu,excepted_endpoints,328
rhea_atu,exceptions,12
rhea_atu,hold_slack_ns,0.006198
rhea_atu,max_delays_ns,10.941
rhea_atu,period_ns,0.941
rhea_atu,power_mw,76.5438
rhea_atu,setup_slack_ns,0.028353
rhea_atu,synth_cells,45072
rhea_atu,timed_endpoints,43274
rhea_atu,wire_length_um,571806
rhea_atu_1120,bench_hit_latency_cycles,9
rhea_atu_1120,bench_miss_rate,0.0267
rhea_atu_1120,bench_translations_per_cycle,1.759
rhea_atu_1120,cell_area_um2,9145.76
rhea_atu_1120,core_area_um2,29827
rhea_atu_1120,die_area_um2,30581
rhea_atu_1120,excepted_endpoints,486
rhea_atu_1120,exceptions,16
rhea_atu_1120,hold_slack_ns,0.01198
rhea_atu_1120,max_delays_ns,10.892
rhea_atu_1120,period_ns,0.892
rhea_atu_1120,power_mw,81.1399
rhea_atu_1120,setup_slack_ns,0.011595
rhea_atu_1120,synth_cells,44005
rhea_atu_1120,timed_endpoints,43430
rhea_atu_1120,wire_length_um,556901
rhea_atu_eco1,bench_hit_latency_cycles,9
rhea_atu_eco1,bench_miss_rate,0.0245
rhea_atu_eco1,bench_translations_per_cycle,1.765
rhea_atu_eco1,cell_area_um2,9012.48
rhea_atu_eco1,core_area_um2,29827
rhea_atu_eco1,die_area_um2,30581
rhea_atu_eco1,excepted_endpoints,328
rhea_atu_eco1,exceptions,12
rhea_atu_eco1,hold_slack_ns,0.006198
rhea_atu_eco1,max_delays_ns,10.941
rhea_atu_eco1,period_ns,0.941
rhea_atu_eco1,power_mw,76.695
rhea_atu_eco1,setup_slack_ns,0.027515
rhea_atu_eco1,synth_cells,44104
rhea_atu_eco1,timed_endpoints,43430
rhea_atu_eco1,wire_length_um,583716
rhea_atu_eco2,bench_hit_latency_cycles,9
rhea_atu_eco2,bench_miss_rate,0.0245
rhea_atu_eco2,bench_translations_per_cycle,1.765
rhea_atu_eco2,cell_area_um2,9564.64
rhea_atu_eco2,core_area_um2,29827
rhea_atu_eco2,die_area_um2,30581
rhea_atu_eco2,excepted_endpoints,328
rhea_atu_eco2,exceptions,12
rhea_atu_eco2,hold_slack_ns,0.014203
rhea_atu_eco2,max_delays_ns,10.941
rhea_atu_eco2,period_ns,0.941
rhea_atu_eco2,power_mw,77.7491
rhea_atu_eco2,setup_slack_ns,0.031071
rhea_atu_eco2,synth_cells,44773
rhea_atu_eco2,timed_endpoints,43690
rhea_atu_eco2,wire_length_um,583548
rhea_atu_eco3,bench_hit_latency_cycles,9
rhea_atu_eco3,bench_miss_rate,0.0245
rhea_atu_eco3,bench_translations_per_cycle,1.765
rhea_atu_eco3,cell_area_um2,9564.9
rhea_atu_eco3,core_area_um2,29827
rhea_atu_eco3,die_area_um2,30581
rhea_atu_eco3,excepted_endpoints,655
rhea_atu_eco3,exceptions,12
rhea_atu_eco3,hold_slack_ns,0.014203
rhea_atu_eco3,max_delays_ns,10.941
rhea_atu_eco3,period_ns,0.941
rhea_atu_eco3,power_mw,77.7498
rhea_atu_eco3,setup_slack_ns,0.031077
rhea_atu_eco3,synth_cells,44212
rhea_atu_eco3,timed_endpoints,54237
rhea_atu_eco3,wire_length_um,583574
rhea_atu_spare,bench_hit_latency_cycles,9
rhea_atu_spare,bench_miss_rate,0.0245
rhea_atu_spare,bench_translations_per_cycle,1.765
rhea_atu_spare,cell_area_um2,9564.64
rhea_atu_spare,core_area_um2,29827
rhea_atu_spare,die_area_um2,30581
rhea_atu_spare,excepted_endpoints,328
rhea_atu_spare,exceptions,12
rhea_atu_spare,hold_slack_ns,0.014203
rhea_atu_spare,max_delays_ns,10.941
rhea_atu_spare,period_ns,0.941
rhea_atu_spare,power_mw,77.7485
rhea_atu_spare,setup_slack_ns,0.034008
rhea_atu_spare,synth_cells,44104
rhea_atu_spare,timed_endpoints,43690
rhea_atu_spare,wire_length_um,583257
