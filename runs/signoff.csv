name,figure,value
rainfall_hdp-a,bench_cycles_per_histogram,694
rainfall_hdp-a,cell_area_um2,485996
rainfall_hdp-a,core_area_um2,6.47763e+06
rainfall_hdp-a,die_area_um2,6.58325e+06
rainfall_hdp-a,excepted_endpoints,27528
rainfall_hdp-a,exceptions,11
rainfall_hdp-a,hold_slack_ns,0.062169
rainfall_hdp-a,max_delays_ns,30
rainfall_hdp-a,period_ns,10.2
rainfall_hdp-a,power_mw,56.5543
rainfall_hdp-a,setup_slack_ns,0.183633
rainfall_hdp-a,synth_cells,32927
rainfall_hdp-a,timed_endpoints,43237
rainfall_hdp-a,wire_length_um,2.83405e+06
rainfall_hdp-b,bench_cycles_per_histogram,694
rainfall_hdp-b,cell_area_um2,486350
rainfall_hdp-b,core_area_um2,5.8654e+06
rainfall_hdp-b,die_area_um2,5.96657e+06
rainfall_hdp-b,excepted_endpoints,27532
rainfall_hdp-b,exceptions,11
rainfall_hdp-b,hold_slack_ns,0.09225
rainfall_hdp-b,max_delays_ns,30
rainfall_hdp-b,period_ns,10.2
rainfall_hdp-b,power_mw,57.3568
rainfall_hdp-b,setup_slack_ns,0.094779
rainfall_hdp-b,synth_cells,32927
rainfall_hdp-b,timed_endpoints,43239
rainfall_hdp-b,wire_length_um,3.10856e+06
