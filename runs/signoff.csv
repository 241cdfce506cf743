name,figure,value
rainfall_hdp-a,bench_cycles_per_histogram,694
rainfall_hdp-a,cell_area_um2,451277
rainfall_hdp-a,core_area_um2,6.47763e+06
rainfall_hdp-a,die_area_um2,6.58325e+06
rainfall_hdp-a,excepted_endpoints,28871
rainfall_hdp-a,exceptions,11
rainfall_hdp-a,hold_slack_ns,0.089744
rainfall_hdp-a,max_delays_ns,30
rainfall_hdp-a,period_ns,11.9
rainfall_hdp-a,power_mw,57.5346
rainfall_hdp-a,setup_slack_ns,0.303586
rainfall_hdp-a,synth_cells,28155
rainfall_hdp-a,timed_endpoints,45544
rainfall_hdp-a,wire_length_um,2.7028e+06
rainfall_hdp-a-eco1,bench_cycles_per_histogram,694
rainfall_hdp-a-eco1,cell_area_um2,451279
rainfall_hdp-a-eco1,core_area_um2,6.47763e+06
rainfall_hdp-a-eco1,die_area_um2,6.58325e+06
rainfall_hdp-a-eco1,excepted_endpoints,28871
rainfall_hdp-a-eco1,exceptions,11
rainfall_hdp-a-eco1,hold_slack_ns,0.089769
rainfall_hdp-a-eco1,max_delays_ns,30
rainfall_hdp-a-eco1,period_ns,11.9
rainfall_hdp-a-eco1,power_mw,57.5347
rainfall_hdp-a-eco1,setup_slack_ns,0.303754
rainfall_hdp-a-eco1,synth_cells,28143
rainfall_hdp-a-eco1,timed_endpoints,45544
rainfall_hdp-a-eco1,wire_length_um,2.70283e+06
rainfall_hdp-a-eco2,bench_cycles_per_histogram,694
rainfall_hdp-a-eco2,cell_area_um2,461414
rainfall_hdp-a-eco2,core_area_um2,6.47763e+06
rainfall_hdp-a-eco2,die_area_um2,6.58325e+06
rainfall_hdp-a-eco2,excepted_endpoints,28871
rainfall_hdp-a-eco2,exceptions,11
rainfall_hdp-a-eco2,hold_slack_ns,0.089735
rainfall_hdp-a-eco2,max_delays_ns,30
rainfall_hdp-a-eco2,period_ns,11.9
rainfall_hdp-a-eco2,power_mw,57.5381
rainfall_hdp-a-eco2,setup_slack_ns,0.303504
rainfall_hdp-a-eco2,synth_cells,28143
rainfall_hdp-a-eco2,timed_endpoints,45544
rainfall_hdp-a-eco2,wire_length_um,2.7082e+06
rainfall_hdp-a-eco3,bench_cycles_per_histogram,694
rainfall_hdp-a-eco3,cell_area_um2,461414
rainfall_hdp-a-eco3,core_area_um2,6.47763e+06
rainfall_hdp-a-eco3,die_area_um2,6.58325e+06
rainfall_hdp-a-eco3,excepted_endpoints,28871
rainfall_hdp-a-eco3,exceptions,11
rainfall_hdp-a-eco3,hold_slack_ns,0.089739
rainfall_hdp-a-eco3,max_delays_ns,30
rainfall_hdp-a-eco3,period_ns,11.9
rainfall_hdp-a-eco3,power_mw,57.5387
rainfall_hdp-a-eco3,setup_slack_ns,0.302165
rainfall_hdp-a-eco3,synth_cells,28005
rainfall_hdp-a-eco3,timed_endpoints,45544
rainfall_hdp-a-eco3,wire_length_um,2.71186e+06
rainfall_hdp-b,bench_cycles_per_histogram,694
rainfall_hdp-b,cell_area_um2,449043
rainfall_hdp-b,core_area_um2,5.8654e+06
rainfall_hdp-b,die_area_um2,5.96657e+06
rainfall_hdp-b,excepted_endpoints,28871
rainfall_hdp-b,exceptions,11
rainfall_hdp-b,hold_slack_ns,0.070075
rainfall_hdp-b,max_delays_ns,30
rainfall_hdp-b,period_ns,11.9
rainfall_hdp-b,power_mw,57.6477
rainfall_hdp-b,setup_slack_ns,0.301452
rainfall_hdp-b,synth_cells,28155
rainfall_hdp-b,timed_endpoints,45544
rainfall_hdp-b,wire_length_um,2.84544e+06
rainfall_hdp-b-eco1,bench_cycles_per_histogram,694
rainfall_hdp-b-eco1,cell_area_um2,449046
rainfall_hdp-b-eco1,core_area_um2,5.8654e+06
rainfall_hdp-b-eco1,die_area_um2,5.96657e+06
rainfall_hdp-b-eco1,excepted_endpoints,28871
rainfall_hdp-b-eco1,exceptions,11
rainfall_hdp-b-eco1,hold_slack_ns,0.070285
rainfall_hdp-b-eco1,max_delays_ns,30
rainfall_hdp-b-eco1,period_ns,11.9
rainfall_hdp-b-eco1,power_mw,57.6479
rainfall_hdp-b-eco1,setup_slack_ns,0.301452
rainfall_hdp-b-eco1,synth_cells,28143
rainfall_hdp-b-eco1,timed_endpoints,45544
rainfall_hdp-b-eco1,wire_length_um,2.84547e+06
rainfall_hdp-b-eco2,bench_cycles_per_histogram,694
rainfall_hdp-b-eco2,cell_area_um2,459011
rainfall_hdp-b-eco2,core_area_um2,5.8654e+06
rainfall_hdp-b-eco2,die_area_um2,5.96657e+06
rainfall_hdp-b-eco2,excepted_endpoints,28871
rainfall_hdp-b-eco2,exceptions,11
rainfall_hdp-b-eco2,hold_slack_ns,0.070276
rainfall_hdp-b-eco2,max_delays_ns,30
rainfall_hdp-b-eco2,period_ns,11.9
rainfall_hdp-b-eco2,power_mw,57.6522
rainfall_hdp-b-eco2,setup_slack_ns,0.300413
rainfall_hdp-b-eco2,synth_cells,28143
rainfall_hdp-b-eco2,timed_endpoints,45544
rainfall_hdp-b-eco2,wire_length_um,2.85085e+06
rainfall_hdp-b-eco3,bench_cycles_per_histogram,694
rainfall_hdp-b-eco3,cell_area_um2,459011
rainfall_hdp-b-eco3,core_area_um2,5.8654e+06
rainfall_hdp-b-eco3,die_area_um2,5.96657e+06
rainfall_hdp-b-eco3,excepted_endpoints,28871
rainfall_hdp-b-eco3,exceptions,11
rainfall_hdp-b-eco3,hold_slack_ns,0.070176
rainfall_hdp-b-eco3,max_delays_ns,30
rainfall_hdp-b-eco3,period_ns,11.9
rainfall_hdp-b-eco3,power_mw,57.6549
rainfall_hdp-b-eco3,setup_slack_ns,0.300413
rainfall_hdp-b-eco3,synth_cells,28005
rainfall_hdp-b-eco3,timed_endpoints,45544
rainfall_hdp-b-eco3,wire_length_um,2.85447e+06
