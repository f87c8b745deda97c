name,figure,value
zanzibar_prml,bench_cycles,46084
zanzibar_prml,bench_symbols_per_kcycle,1000
zanzibar_prml,cell_area_um2,7784.5
zanzibar_prml,core_area_um2,17253.4
zanzibar_prml,die_area_um2,18475.8
zanzibar_prml,excepted_endpoints,584
zanzibar_prml,exceptions,28
zanzibar_prml,hold_slack_ns,0.009125
zanzibar_prml,max_delays_ns,12
zanzibar_prml,period_ns,1
zanzibar_prml,power_mw,32.8464
zanzibar_prml,setup_slack_ns,0.116873
zanzibar_prml,synth_cells,44781
zanzibar_prml,timed_endpoints,37802
zanzibar_prml,wire_length_um,310155
zanzibar_prml_eco,bench_cycles,46084
zanzibar_prml_eco,bench_symbols_per_kcycle,1000
zanzibar_prml_eco,cell_area_um2,7645.4
zanzibar_prml_eco,core_area_um2,17253.4
zanzibar_prml_eco,die_area_um2,18475.8
zanzibar_prml_eco,excepted_endpoints,584
zanzibar_prml_eco,exceptions,28
zanzibar_prml_eco,hold_slack_ns,0.004585
zanzibar_prml_eco,max_delays_ns,12
zanzibar_prml_eco,period_ns,1
zanzibar_prml_eco,power_mw,42.7196
zanzibar_prml_eco,setup_slack_ns,0.025559
zanzibar_prml_eco,synth_cells,44560
zanzibar_prml_eco,timed_endpoints,37606
zanzibar_prml_eco,wire_length_um,315848
zanzibar_prml_fast,bench_cycles,46485
zanzibar_prml_fast,bench_symbols_per_kcycle,1000
zanzibar_prml_fast,cell_area_um2,7784.5
zanzibar_prml_fast,core_area_um2,17253.4
zanzibar_prml_fast,die_area_um2,18475.8
zanzibar_prml_fast,excepted_endpoints,584
zanzibar_prml_fast,exceptions,28
zanzibar_prml_fast,hold_slack_ns,0.009125
zanzibar_prml_fast,max_delays_ns,14.3
zanzibar_prml_fast,period_ns,0.9
zanzibar_prml_fast,power_mw,36.3549
zanzibar_prml_fast,setup_slack_ns,0.019873
zanzibar_prml_fast,synth_cells,44781
zanzibar_prml_fast,timed_endpoints,37802
zanzibar_prml_fast,wire_length_um,310155
zanzibar_prml_ns,bench_cycles,46084
zanzibar_prml_ns,bench_symbols_per_kcycle,1000
zanzibar_prml_ns,cell_area_um2,7796.63
zanzibar_prml_ns,core_area_um2,17253.4
zanzibar_prml_ns,die_area_um2,18475.8
zanzibar_prml_ns,excepted_endpoints,584
zanzibar_prml_ns,exceptions,28
zanzibar_prml_ns,hold_slack_ns,0.002499
zanzibar_prml_ns,max_delays_ns,12
zanzibar_prml_ns,period_ns,1
zanzibar_prml_ns,power_mw,32.7108
zanzibar_prml_ns,setup_slack_ns,0.128076
zanzibar_prml_ns,synth_cells,44781
zanzibar_prml_ns,timed_endpoints,37802
zanzibar_prml_ns,wire_length_um,308775
zanzibar_prml_ns_fast,bench_cycles,46485
zanzibar_prml_ns_fast,bench_symbols_per_kcycle,1000
zanzibar_prml_ns_fast,cell_area_um2,7796.63
zanzibar_prml_ns_fast,core_area_um2,17253.4
zanzibar_prml_ns_fast,die_area_um2,18475.8
zanzibar_prml_ns_fast,excepted_endpoints,584
zanzibar_prml_ns_fast,exceptions,28
zanzibar_prml_ns_fast,hold_slack_ns,0.002499
zanzibar_prml_ns_fast,max_delays_ns,14.3
zanzibar_prml_ns_fast,period_ns,0.9
zanzibar_prml_ns_fast,power_mw,36.2048
zanzibar_prml_ns_fast,setup_slack_ns,0.031076
zanzibar_prml_ns_fast,synth_cells,44781
zanzibar_prml_ns_fast,timed_endpoints,37802
zanzibar_prml_ns_fast,wire_length_um,308775
