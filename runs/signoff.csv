name,figure,value
dpd_reconf,bench_row_cycles,465
dpd_reconf,cell_area_um2,16282.6
dpd_reconf,core_area_um2,49044.8
dpd_reconf,die_area_um2,51097.7
dpd_reconf,excepted_endpoints,234
dpd_reconf,exceptions,12
dpd_reconf,hold_slack_ns,0.003491
dpd_reconf,max_delays_ns,4.111
dpd_reconf,period_ns,1.111
dpd_reconf,power_mw,180.831
dpd_reconf,setup_slack_ns,0.011486
dpd_reconf,synth_cells,101748
dpd_reconf,timed_endpoints,58268
dpd_reconf,wire_length_um,943175
dpd_reconf_eco,bench_row_cycles,465
dpd_reconf_eco,cell_area_um2,16347.4
dpd_reconf_eco,core_area_um2,49044.8
dpd_reconf_eco,die_area_um2,51097.7
dpd_reconf_eco,excepted_endpoints,234
dpd_reconf_eco,exceptions,12
dpd_reconf_eco,hold_slack_ns,0.00285
dpd_reconf_eco,max_delays_ns,4.111
dpd_reconf_eco,period_ns,1.111
dpd_reconf_eco,power_mw,180.906
dpd_reconf_eco,setup_slack_ns,0.007857
dpd_reconf_eco,synth_cells,105700
dpd_reconf_eco,timed_endpoints,58380
dpd_reconf_eco,wire_length_um,961301
