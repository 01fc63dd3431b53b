name,figure,value
pheasant_iser,bench_rx_gbps,307.32
pheasant_iser,bench_rx_to_aw_cycles,9
pheasant_iser,cell_area_um2,20451.8
pheasant_iser,core_area_um2,86437.8
pheasant_iser,die_area_um2,86437.8
pheasant_iser,excepted_endpoints,448
pheasant_iser,exceptions,28
pheasant_iser,hold_slack_ns,0.003289
pheasant_iser,max_delays_ns,0.833
pheasant_iser,period_ns,0.833
pheasant_iser,power_mw,201.572
pheasant_iser,setup_slack_ns,0.024268
pheasant_iser,synth_cells,82495
pheasant_iser,timed_endpoints,129699
pheasant_iser,wire_length_um,1.44561e+06
