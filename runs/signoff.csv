name,figure,value
psd_tile,cell_area_um2,1689.03
psd_tile,core_area_um2,2331.23
psd_tile,die_area_um2,2439.47
psd_tile,excepted_endpoints,0
psd_tile,exceptions,2
psd_tile,hold_slack_ns,0.003158
psd_tile,period_ns,0.8
psd_tile,power_mw,7.98343
psd_tile,setup_slack_ns,0.000391
psd_tile,synth_cells,11868
psd_tile,timed_endpoints,4850
psd_tile,wire_length_um,48365.8
