name,figure,value
zanzibar_prml,bench_cycles,44957
zanzibar_prml,bench_symbols_per_kcycle,1000
zanzibar_prml,cell_area_um2,7645.4
zanzibar_prml,core_area_um2,17253.4
zanzibar_prml,die_area_um2,18475.8
zanzibar_prml,excepted_endpoints,584
zanzibar_prml,exceptions,28
zanzibar_prml,hold_slack_ns,0.004586
zanzibar_prml,max_delays_ns,12
zanzibar_prml,period_ns,1
zanzibar_prml,power_mw,42.8158
zanzibar_prml,setup_slack_ns,0.02547
zanzibar_prml,synth_cells,44921
zanzibar_prml,timed_endpoints,37605
zanzibar_prml,wire_length_um,315649
