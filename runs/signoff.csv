name,figure,value
medlar_dedx,bench_cluster_interval,1.9712
medlar_dedx,bench_sample_rate,1
medlar_dedx,cell_area_um2,872244
medlar_dedx,core_area_um2,2.4162e+06
medlar_dedx,die_area_um2,2.50354e+06
medlar_dedx,excepted_endpoints,1690
medlar_dedx,exceptions,10
medlar_dedx,hold_slack_ns,0.102827
medlar_dedx,max_delays_ns,8.333
medlar_dedx,period_ns,8.333
medlar_dedx,power_mw,59.9772
medlar_dedx,setup_slack_ns,-6.5193
medlar_dedx,synth_cells,43451
medlar_dedx,timed_endpoints,31247
medlar_dedx,wire_length_um,3.90503e+06
