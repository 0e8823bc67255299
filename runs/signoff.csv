name,figure,value
psd_tile,cell_area_um2,1659.32
psd_tile,core_area_um2,2209.19
psd_tile,die_area_um2,2314.81
psd_tile,excepted_endpoints,0
psd_tile,exceptions,2
psd_tile,hold_slack_ns,0.004867
psd_tile,period_ns,0.8
psd_tile,power_mw,6.94541
psd_tile,setup_slack_ns,0.005507
psd_tile,synth_cells,11288
psd_tile,timed_endpoints,4488
psd_tile,wire_length_um,51742.5
psd_tile_metal,cell_area_um2,1659.32
psd_tile_metal,core_area_um2,2209.19
psd_tile_metal,die_area_um2,2314.81
psd_tile_metal,excepted_endpoints,0
psd_tile_metal,exceptions,2
psd_tile_metal,hold_slack_ns,0.00491
psd_tile_metal,period_ns,0.8
psd_tile_metal,power_mw,6.95504
psd_tile_metal,setup_slack_ns,0.005477
psd_tile_metal,synth_cells,12748
psd_tile_metal,timed_endpoints,4488
psd_tile_metal,wire_length_um,52053.8
psd_top,bench_bits_per_cycle,2
psd_top,bench_latency_cycles,28
psd_top,bench_offpath_pairs,41
psd_top,cell_area_um2,2201.38
psd_top,core_area_um2,75397.6
psd_top,die_area_um2,76613.3
psd_top,excepted_endpoints,4212
psd_top,exceptions,14
psd_top,hold_slack_ns,0.007181
psd_top,max_delays_ns,10.8
psd_top,multicycles,3
psd_top,period_ns,0.8
psd_top,power_mw,123.974
psd_top,setup_slack_ns,0.028012
psd_top,synth_cells,9358
psd_top,timed_endpoints,23272
psd_top,wire_length_um,821836
psd_top_metal,bench_bits_per_cycle,2
psd_top_metal,bench_latency_cycles,28
psd_top_metal,bench_offpath_pairs,41
psd_top_metal,cell_area_um2,2129.15
psd_top_metal,core_area_um2,75397.6
psd_top_metal,die_area_um2,76613.3
psd_top_metal,excepted_endpoints,4208
psd_top_metal,exceptions,14
psd_top_metal,hold_slack_ns,0.007258
psd_top_metal,max_delays_ns,10.8
psd_top_metal,multicycles,3
psd_top_metal,period_ns,0.8
psd_top_metal,power_mw,123.673
psd_top_metal,setup_slack_ns,0.024923
psd_top_metal,synth_cells,16000
psd_top_metal,timed_endpoints,23240
psd_top_metal,wire_length_um,822562
