name,figure,value
prairie_tbc-func,bench_acquisition_end_ns,255739
prairie_tbc-func,bench_acquisition_start_ns,37573.1
prairie_tbc-func,bench_cycles_per_strobe,2
prairie_tbc-func,cell_area_um2,808417
prairie_tbc-func,core_area_um2,2.84531e+06
prairie_tbc-func,die_area_um2,6.2496e+06
prairie_tbc-func,excepted_endpoints,11782
prairie_tbc-func,exceptions,29
prairie_tbc-func,hold_slack_ns,0.050441
prairie_tbc-func,max_delays_ns,77
prairie_tbc-func,period_ns,8.696
prairie_tbc-func,power_mw,72.9472
prairie_tbc-func,setup_slack_ns,0.01493
prairie_tbc-func,synth_cells,41501
prairie_tbc-func,timed_endpoints,31376
prairie_tbc-func,wire_length_um,4.2462e+06
prairie_tbc_eco1-func,bench_acquisition_end_ns,255739
prairie_tbc_eco1-func,bench_acquisition_start_ns,37573.1
prairie_tbc_eco1-func,bench_cycles_per_strobe,2
prairie_tbc_eco1-func,cell_area_um2,813464
prairie_tbc_eco1-func,core_area_um2,2.84531e+06
prairie_tbc_eco1-func,die_area_um2,6.2496e+06
prairie_tbc_eco1-func,excepted_endpoints,11826
prairie_tbc_eco1-func,exceptions,29
prairie_tbc_eco1-func,hold_slack_ns,0.050099
prairie_tbc_eco1-func,max_delays_ns,77
prairie_tbc_eco1-func,period_ns,8.696
prairie_tbc_eco1-func,power_mw,73.1007
prairie_tbc_eco1-func,setup_slack_ns,0.035546
prairie_tbc_eco1-func,synth_cells,41683
prairie_tbc_eco1-func,timed_endpoints,31442
prairie_tbc_eco1-func,wire_length_um,4.31087e+06
