name,figure,value
medlar_dedx,bench_cluster_interval,1.9712
medlar_dedx,bench_sample_rate,1
medlar_dedx,cell_area_um2,886859
medlar_dedx,core_area_um2,2.42062e+06
medlar_dedx,die_area_um2,2.50809e+06
medlar_dedx,excepted_endpoints,1558
medlar_dedx,exceptions,10
medlar_dedx,hold_slack_ns,0.128985
medlar_dedx,max_delays_ns,8.333
medlar_dedx,period_ns,8.333
medlar_dedx,power_mw,56.6981
medlar_dedx,setup_slack_ns,0.387574
medlar_dedx,synth_cells,43654
medlar_dedx,timed_endpoints,31425
medlar_dedx,wire_length_um,3.78302e+06
medlar_dedx_eco1,bench_cluster_interval,1.9712
medlar_dedx_eco1,bench_sample_rate,1
medlar_dedx_eco1,cell_area_um2,887040
medlar_dedx_eco1,core_area_um2,2.42062e+06
medlar_dedx_eco1,die_area_um2,2.50809e+06
medlar_dedx_eco1,excepted_endpoints,1558
medlar_dedx_eco1,exceptions,10
medlar_dedx_eco1,hold_slack_ns,0.129133
medlar_dedx_eco1,max_delays_ns,8.333
medlar_dedx_eco1,period_ns,8.333
medlar_dedx_eco1,power_mw,56.6995
medlar_dedx_eco1,setup_slack_ns,0.387574
medlar_dedx_eco1,synth_cells,41338
medlar_dedx_eco1,timed_endpoints,31425
medlar_dedx_eco1,wire_length_um,3.78484e+06
medlar_dedx_eco2,bench_cluster_interval,1.9712
medlar_dedx_eco2,bench_sample_rate,1
medlar_dedx_eco2,cell_area_um2,888884
medlar_dedx_eco2,core_area_um2,2.42062e+06
medlar_dedx_eco2,die_area_um2,2.50809e+06
medlar_dedx_eco2,excepted_endpoints,1594
medlar_dedx_eco2,exceptions,10
medlar_dedx_eco2,hold_slack_ns,0.090885
medlar_dedx_eco2,max_delays_ns,8.333
medlar_dedx_eco2,period_ns,8.333
medlar_dedx_eco2,power_mw,56.7739
medlar_dedx_eco2,setup_slack_ns,0.387574
medlar_dedx_eco2,synth_cells,43989
medlar_dedx_eco2,timed_endpoints,31533
medlar_dedx_eco2,wire_length_um,3.79422e+06
medlar_dedx_eco3,bench_cluster_interval,1.9712
medlar_dedx_eco3,bench_sample_rate,1
medlar_dedx_eco3,cell_area_um2,888884
medlar_dedx_eco3,core_area_um2,2.42062e+06
medlar_dedx_eco3,die_area_um2,2.50809e+06
medlar_dedx_eco3,excepted_endpoints,1594
medlar_dedx_eco3,exceptions,10
medlar_dedx_eco3,hold_slack_ns,0.092037
medlar_dedx_eco3,max_delays_ns,8.333
medlar_dedx_eco3,period_ns,8.333
medlar_dedx_eco3,power_mw,56.7786
medlar_dedx_eco3,setup_slack_ns,0.387574
medlar_dedx_eco3,synth_cells,43586
medlar_dedx_eco3,timed_endpoints,31535
medlar_dedx_eco3,wire_length_um,3.80031e+06
medlar_dedx_eco4,bench_cluster_interval,1.9712
medlar_dedx_eco4,bench_sample_rate,1
medlar_dedx_eco4,cell_area_um2,890121
medlar_dedx_eco4,core_area_um2,2.42062e+06
medlar_dedx_eco4,die_area_um2,2.50809e+06
medlar_dedx_eco4,excepted_endpoints,1594
medlar_dedx_eco4,exceptions,10
medlar_dedx_eco4,hold_slack_ns,0.091273
medlar_dedx_eco4,max_delays_ns,8.333
medlar_dedx_eco4,period_ns,8.333
medlar_dedx_eco4,power_mw,56.8072
medlar_dedx_eco4,setup_slack_ns,0.524158
medlar_dedx_eco4,synth_cells,43586
medlar_dedx_eco4,timed_endpoints,31535
medlar_dedx_eco4,wire_length_um,3.79839e+06
medlar_dedx_f133,bench_cluster_interval,1.9812
medlar_dedx_f133,bench_sample_rate,1
medlar_dedx_f133,cell_area_um2,924128
medlar_dedx_f133,core_area_um2,2.42062e+06
medlar_dedx_f133,die_area_um2,2.50809e+06
medlar_dedx_f133,excepted_endpoints,1594
medlar_dedx_f133,exceptions,10
medlar_dedx_f133,hold_slack_ns,0.110166
medlar_dedx_f133,max_delays_ns,7.5
medlar_dedx_f133,period_ns,7.5
medlar_dedx_f133,power_mw,62.2336
medlar_dedx_f133,setup_slack_ns,0.484144
medlar_dedx_f133,synth_cells,43617
medlar_dedx_f133,timed_endpoints,31585
medlar_dedx_f133,wire_length_um,3.68891e+06
medlar_dedx_s16,bench_cluster_interval,1.9711
medlar_dedx_s16,bench_sample_rate,1
medlar_dedx_s16,cell_area_um2,967790
medlar_dedx_s16,core_area_um2,2.54364e+06
medlar_dedx_s16,die_area_um2,2.63475e+06
medlar_dedx_s16,excepted_endpoints,1654
medlar_dedx_s16,exceptions,10
medlar_dedx_s16,hold_slack_ns,0.073642
medlar_dedx_s16,max_delays_ns,8.333
medlar_dedx_s16,period_ns,8.333
medlar_dedx_s16,power_mw,59.11
medlar_dedx_s16,setup_slack_ns,0.642779
medlar_dedx_s16,synth_cells,46383
medlar_dedx_s16,timed_endpoints,33589
medlar_dedx_s16,wire_length_um,3.93693e+06
