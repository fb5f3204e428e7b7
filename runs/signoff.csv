name,figure,value
medlar_dedx,bench_cluster_interval,1.9712
medlar_dedx,bench_sample_rate,1
medlar_dedx,cell_area_um2,877720
medlar_dedx,core_area_um2,2.42062e+06
medlar_dedx,die_area_um2,2.50809e+06
medlar_dedx,excepted_endpoints,1554
medlar_dedx,exceptions,10
medlar_dedx,hold_slack_ns,0.105596
medlar_dedx,max_delays_ns,8.333
medlar_dedx,period_ns,8.333
medlar_dedx,power_mw,60.2253
medlar_dedx,setup_slack_ns,0.192706
medlar_dedx,synth_cells,43654
medlar_dedx,timed_endpoints,31243
medlar_dedx,wire_length_um,3.80782e+06
medlar_dedx_eco1,bench_cluster_interval,1.9712
medlar_dedx_eco1,bench_sample_rate,1
medlar_dedx_eco1,cell_area_um2,877901
medlar_dedx_eco1,core_area_um2,2.42062e+06
medlar_dedx_eco1,die_area_um2,2.50809e+06
medlar_dedx_eco1,excepted_endpoints,1554
medlar_dedx_eco1,exceptions,10
medlar_dedx_eco1,hold_slack_ns,0.105596
medlar_dedx_eco1,max_delays_ns,8.333
medlar_dedx_eco1,period_ns,8.333
medlar_dedx_eco1,power_mw,60.2274
medlar_dedx_eco1,setup_slack_ns,0.192711
medlar_dedx_eco1,synth_cells,41338
medlar_dedx_eco1,timed_endpoints,31243
medlar_dedx_eco1,wire_length_um,3.80984e+06
medlar_dedx_eco2,bench_cluster_interval,1.9712
medlar_dedx_eco2,bench_sample_rate,1
medlar_dedx_eco2,cell_area_um2,879744
medlar_dedx_eco2,core_area_um2,2.42062e+06
medlar_dedx_eco2,die_area_um2,2.50809e+06
medlar_dedx_eco2,excepted_endpoints,1590
medlar_dedx_eco2,exceptions,10
medlar_dedx_eco2,hold_slack_ns,0.105596
medlar_dedx_eco2,max_delays_ns,8.333
medlar_dedx_eco2,period_ns,8.333
medlar_dedx_eco2,power_mw,60.3125
medlar_dedx_eco2,setup_slack_ns,0.192711
medlar_dedx_eco2,synth_cells,43989
medlar_dedx_eco2,timed_endpoints,31351
medlar_dedx_eco2,wire_length_um,3.8223e+06
