name,figure,value
pheasant_iser,bench_rx_gbps,307.32
pheasant_iser,bench_rx_to_aw_cycles,9
pheasant_iser,cell_area_um2,18350.4
pheasant_iser,core_area_um2,86437.8
pheasant_iser,die_area_um2,86437.8
pheasant_iser,excepted_endpoints,456
pheasant_iser,exceptions,28
pheasant_iser,hold_slack_ns,0.008865
pheasant_iser,max_delays_ns,0.833
pheasant_iser,period_ns,0.833
pheasant_iser,power_mw,102.186
pheasant_iser,setup_slack_ns,0.022339
pheasant_iser,synth_cells,83274
pheasant_iser,timed_endpoints,131052
pheasant_iser,wire_length_um,1.28667e+06
pheasant_iser_eco,bench_rx_gbps,307.32
pheasant_iser_eco,bench_rx_to_aw_cycles,9
pheasant_iser_eco,cell_area_um2,18514.5
pheasant_iser_eco,core_area_um2,86437.8
pheasant_iser_eco,die_area_um2,86437.8
pheasant_iser_eco,excepted_endpoints,448
pheasant_iser_eco,exceptions,28
pheasant_iser_eco,hold_slack_ns,0.00882
pheasant_iser_eco,max_delays_ns,0.833
pheasant_iser_eco,period_ns,0.833
pheasant_iser_eco,power_mw,101.012
pheasant_iser_eco,setup_slack_ns,0.030901
pheasant_iser_eco,synth_cells,82274
pheasant_iser_eco,timed_endpoints,129799
pheasant_iser_eco,wire_length_um,1.33463e+06
