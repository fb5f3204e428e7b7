name,figure,value
medlar_dedx,bench_cluster_interval,1.9712
medlar_dedx,bench_sample_rate,1
medlar_dedx,cell_area_um2,867506
medlar_dedx,core_area_um2,2.42062e+06
medlar_dedx,die_area_um2,2.50809e+06
medlar_dedx,excepted_endpoints,1558
medlar_dedx,exceptions,10
medlar_dedx,hold_slack_ns,0.135074
medlar_dedx,max_delays_ns,8.333
medlar_dedx,period_ns,8.333
medlar_dedx,power_mw,55.9971
medlar_dedx,setup_slack_ns,0.080277
medlar_dedx,synth_cells,43654
medlar_dedx,timed_endpoints,31245
medlar_dedx,wire_length_um,3.75727e+06
medlar_dedx_eco1,bench_cluster_interval,1.9712
medlar_dedx_eco1,bench_sample_rate,1
medlar_dedx_eco1,cell_area_um2,867688
medlar_dedx_eco1,core_area_um2,2.42062e+06
medlar_dedx_eco1,die_area_um2,2.50809e+06
medlar_dedx_eco1,excepted_endpoints,1558
medlar_dedx_eco1,exceptions,10
medlar_dedx_eco1,hold_slack_ns,0.135074
medlar_dedx_eco1,max_delays_ns,8.333
medlar_dedx_eco1,period_ns,8.333
medlar_dedx_eco1,power_mw,55.9993
medlar_dedx_eco1,setup_slack_ns,0.079666
medlar_dedx_eco1,synth_cells,41338
medlar_dedx_eco1,timed_endpoints,31245
medlar_dedx_eco1,wire_length_um,3.75916e+06
medlar_dedx_eco2,bench_cluster_interval,1.9712
medlar_dedx_eco2,bench_sample_rate,1
medlar_dedx_eco2,cell_area_um2,869531
medlar_dedx_eco2,core_area_um2,2.42062e+06
medlar_dedx_eco2,die_area_um2,2.50809e+06
medlar_dedx_eco2,excepted_endpoints,1594
medlar_dedx_eco2,exceptions,10
medlar_dedx_eco2,hold_slack_ns,0.135074
medlar_dedx_eco2,max_delays_ns,8.333
medlar_dedx_eco2,period_ns,8.333
medlar_dedx_eco2,power_mw,56.0769
medlar_dedx_eco2,setup_slack_ns,0.079666
medlar_dedx_eco2,synth_cells,43989
medlar_dedx_eco2,timed_endpoints,31353
medlar_dedx_eco2,wire_length_um,3.771e+06
