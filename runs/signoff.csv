name,figure,value
xcor,bench_hypothesis_cycles,13908
xcor,bench_reference_cycles,11517
xcor,cell_area_um2,799477
xcor,core_area_um2,3.17698e+06
xcor,die_area_um2,3.26054e+06
xcor,excepted_endpoints,596
xcor,exceptions,26
xcor,grid_cycles,456573
xcor,hold_slack_ns,0.080209
xcor,max_delays_ns,67.948
xcor,period_ns,8.474
xcor,power_mw,35.4462
xcor,setup_slack_ns,0.412428
xcor,synth_cells,86545
xcor,timed_endpoints,21494
xcor,wire_length_um,2.67541e+06
xcor_compact,bench_hypothesis_cycles,13908
xcor_compact,bench_reference_cycles,11517
xcor_compact,cell_area_um2,793510
xcor_compact,core_area_um2,2.68609e+06
xcor_compact,die_area_um2,2.76297e+06
xcor_compact,excepted_endpoints,596
xcor_compact,exceptions,26
xcor_compact,grid_cycles,456573
xcor_compact,hold_slack_ns,0.048046
xcor_compact,max_delays_ns,67.948
xcor_compact,period_ns,8.474
xcor_compact,power_mw,34.6348
xcor_compact,setup_slack_ns,0.234189
xcor_compact,synth_cells,86545
xcor_compact,timed_endpoints,21494
xcor_compact,wire_length_um,2.69328e+06
xcor_eco,bench_hypothesis_cycles,13908
xcor_eco,bench_reference_cycles,11517
xcor_eco,cell_area_um2,800092
xcor_eco,core_area_um2,3.17698e+06
xcor_eco,die_area_um2,3.26054e+06
xcor_eco,eco_cells,61
xcor_eco,excepted_endpoints,596
xcor_eco,exceptions,26
xcor_eco,grid_cycles,456573
xcor_eco,hold_slack_ns,0.080209
xcor_eco,max_delays_ns,67.948
xcor_eco,period_ns,8.474
xcor_eco,power_mw,35.4368
xcor_eco,setup_slack_ns,0.412502
xcor_eco,synth_cells,86011
xcor_eco,timed_endpoints,21514
xcor_eco,wire_length_um,2.69111e+06
