name,figure,value
zanzibar_prml,bench_cycles,44957
zanzibar_prml,bench_symbols_per_kcycle,1000
zanzibar_prml,cell_area_um2,8061.09
zanzibar_prml,core_area_um2,17253.4
zanzibar_prml,die_area_um2,18475.8
zanzibar_prml,excepted_endpoints,580
zanzibar_prml,exceptions,28
zanzibar_prml,hold_slack_ns,0.010657
zanzibar_prml,max_delays_ns,12
zanzibar_prml,period_ns,1
zanzibar_prml,power_mw,43.9722
zanzibar_prml,setup_slack_ns,0.032655
zanzibar_prml,synth_cells,49750
zanzibar_prml,timed_endpoints,36981
zanzibar_prml,wire_length_um,336185
