name,figure,value
dde_bank,bench_bytes_per_cycle,16
dde_bank,bench_cycles,25456
dde_bank,cell_area_um2,3182.74
dde_bank,core_area_um2,10132.3
dde_bank,die_area_um2,10573.4
dde_bank,excepted_endpoints,316
dde_bank,exceptions,5
dde_bank,hold_slack_ns,0.005887
dde_bank,max_delays_ns,0.941
dde_bank,period_ns,0.941
dde_bank,power_mw,23.6071
dde_bank,setup_slack_ns,0.009893
dde_bank,synth_cells,15307
dde_bank,timed_endpoints,18374
dde_bank,wire_length_um,119310
dde_top,bench_bytes_per_cycle,16
dde_top,bench_cycles,25456
dde_top,cell_area_um2,9755.52
dde_top,core_area_um2,134698
dde_top,die_area_um2,136321
dde_top,excepted_endpoints,396
dde_top,exceptions,9
dde_top,hold_slack_ns,0.001299
dde_top,max_delays_ns,0.941
dde_top,period_ns,0.941
dde_top,power_mw,201.799
dde_top,setup_slack_ns,0.024858
dde_top,synth_cells,46373
dde_top,timed_endpoints,49390
dde_top,wire_length_um,664803
