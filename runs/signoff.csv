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
