name,figure,value
medlar_dedx,bench_cluster_interval,1.9712
medlar_dedx,bench_sample_rate,1
medlar_dedx,cell_area_um2,878173
medlar_dedx,core_area_um2,2.42062e+06
medlar_dedx,die_area_um2,2.50809e+06
medlar_dedx,excepted_endpoints,1578
medlar_dedx,exceptions,10
medlar_dedx,hold_slack_ns,0.118398
medlar_dedx,max_delays_ns,8.333
medlar_dedx,period_ns,8.333
medlar_dedx,power_mw,55.8072
medlar_dedx,setup_slack_ns,0.135367
medlar_dedx,synth_cells,43592
medlar_dedx,timed_endpoints,31560
medlar_dedx,wire_length_um,3.69246e+06
medlar_dedx_eco1,bench_cluster_interval,1.9712
medlar_dedx_eco1,bench_sample_rate,1
medlar_dedx_eco1,cell_area_um2,878355
medlar_dedx_eco1,core_area_um2,2.42062e+06
medlar_dedx_eco1,die_area_um2,2.50809e+06
medlar_dedx_eco1,excepted_endpoints,1578
medlar_dedx_eco1,exceptions,10
medlar_dedx_eco1,hold_slack_ns,0.118398
medlar_dedx_eco1,max_delays_ns,8.333
medlar_dedx_eco1,period_ns,8.333
medlar_dedx_eco1,power_mw,55.809
medlar_dedx_eco1,setup_slack_ns,0.13666
medlar_dedx_eco1,synth_cells,43526
medlar_dedx_eco1,timed_endpoints,31560
medlar_dedx_eco1,wire_length_um,3.69418e+06
medlar_dedx_eco2,bench_cluster_interval,1.9712
medlar_dedx_eco2,bench_sample_rate,1
medlar_dedx_eco2,cell_area_um2,880198
medlar_dedx_eco2,core_area_um2,2.42062e+06
medlar_dedx_eco2,die_area_um2,2.50809e+06
medlar_dedx_eco2,excepted_endpoints,1614
medlar_dedx_eco2,exceptions,10
medlar_dedx_eco2,hold_slack_ns,0.111517
medlar_dedx_eco2,max_delays_ns,8.333
medlar_dedx_eco2,period_ns,8.333
medlar_dedx_eco2,power_mw,55.8841
medlar_dedx_eco2,setup_slack_ns,0.13666
medlar_dedx_eco2,synth_cells,43519
medlar_dedx_eco2,timed_endpoints,31668
medlar_dedx_eco2,wire_length_um,3.70273e+06
medlar_dedx_eco3,bench_cluster_interval,1.9712
medlar_dedx_eco3,bench_sample_rate,1
medlar_dedx_eco3,cell_area_um2,880198
medlar_dedx_eco3,core_area_um2,2.42062e+06
medlar_dedx_eco3,die_area_um2,2.50809e+06
medlar_dedx_eco3,excepted_endpoints,1614
medlar_dedx_eco3,exceptions,10
medlar_dedx_eco3,hold_slack_ns,0.111511
medlar_dedx_eco3,max_delays_ns,8.333
medlar_dedx_eco3,period_ns,8.333
medlar_dedx_eco3,power_mw,55.8872
medlar_dedx_eco3,setup_slack_ns,0.060307
medlar_dedx_eco3,synth_cells,43687
medlar_dedx_eco3,timed_endpoints,31670
medlar_dedx_eco3,wire_length_um,3.70839e+06
medlar_dedx_eco4,bench_cluster_interval,1.9712
medlar_dedx_eco4,bench_sample_rate,1
medlar_dedx_eco4,cell_area_um2,883564
medlar_dedx_eco4,core_area_um2,2.42062e+06
medlar_dedx_eco4,die_area_um2,2.50809e+06
medlar_dedx_eco4,excepted_endpoints,1614
medlar_dedx_eco4,exceptions,10
medlar_dedx_eco4,hold_slack_ns,0.112274
medlar_dedx_eco4,max_delays_ns,8.333
medlar_dedx_eco4,period_ns,8.333
medlar_dedx_eco4,power_mw,55.9779
medlar_dedx_eco4,setup_slack_ns,0.383512
medlar_dedx_eco4,synth_cells,43687
medlar_dedx_eco4,timed_endpoints,31670
medlar_dedx_eco4,wire_length_um,3.7057e+06
medlar_dedx_f133,bench_cluster_interval,1.9812
medlar_dedx_f133,bench_sample_rate,1
medlar_dedx_f133,cell_area_um2,928389
medlar_dedx_f133,core_area_um2,2.42062e+06
medlar_dedx_f133,die_area_um2,2.50809e+06
medlar_dedx_f133,excepted_endpoints,1614
medlar_dedx_f133,exceptions,10
medlar_dedx_f133,hold_slack_ns,0.089216
medlar_dedx_f133,max_delays_ns,7.5
medlar_dedx_f133,period_ns,7.5
medlar_dedx_f133,power_mw,62.7693
medlar_dedx_f133,setup_slack_ns,0.268937
medlar_dedx_f133,synth_cells,43666
medlar_dedx_f133,timed_endpoints,31652
medlar_dedx_f133,wire_length_um,3.75402e+06
medlar_dedx_s16,bench_cluster_interval,1.9711
medlar_dedx_s16,bench_sample_rate,1
medlar_dedx_s16,cell_area_um2,952613
medlar_dedx_s16,core_area_um2,2.54364e+06
medlar_dedx_s16,die_area_um2,2.63475e+06
medlar_dedx_s16,excepted_endpoints,1678
medlar_dedx_s16,exceptions,10
medlar_dedx_s16,hold_slack_ns,0.078733
medlar_dedx_s16,max_delays_ns,8.333
medlar_dedx_s16,period_ns,8.333
medlar_dedx_s16,power_mw,58.3744
medlar_dedx_s16,setup_slack_ns,0.735268
medlar_dedx_s16,synth_cells,46499
medlar_dedx_s16,timed_endpoints,33634
medlar_dedx_s16,wire_length_um,3.89475e+06
