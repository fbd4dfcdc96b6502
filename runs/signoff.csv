name,figure,value
dpd_reconf,bench_row_cycles,465
dpd_reconf,cell_area_um2,15539.1
dpd_reconf,core_area_um2,49726
dpd_reconf,die_area_um2,51788.2
dpd_reconf,excepted_endpoints,27152
dpd_reconf,exceptions,10
dpd_reconf,hold_slack_ns,-0.006278
dpd_reconf,max_delays_ns,4.111
dpd_reconf,period_ns,1.111
dpd_reconf,power_mw,178.86
dpd_reconf,setup_slack_ns,-0.091553
dpd_reconf,synth_cells,100417
dpd_reconf,timed_endpoints,56922
dpd_reconf,wire_length_um,906869
