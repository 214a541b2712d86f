name,figure,value
xcor,bench_hypothesis_cycles,13904
xcor,bench_reference_cycles,11517
xcor,cell_area_um2,800724
xcor,core_area_um2,3.17698e+06
xcor,die_area_um2,3.26054e+06
xcor,excepted_endpoints,596
xcor,exceptions,26
xcor,grid_cycles,456445
xcor,hold_slack_ns,0.036241
xcor,max_delays_ns,112.948
xcor,period_ns,8.474
xcor,power_mw,34.9573
xcor,setup_slack_ns,-0.680958
xcor,synth_cells,85998
xcor,timed_endpoints,21175
xcor,wire_length_um,2.72117e+06
