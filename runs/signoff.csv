name,figure,value
xcor,bench_hypothesis_cycles,13908
xcor,bench_reference_cycles,11517
xcor,cell_area_um2,799791
xcor,core_area_um2,3.17698e+06
xcor,die_area_um2,3.26054e+06
xcor,excepted_endpoints,596
xcor,exceptions,26
xcor,grid_cycles,456573
xcor,hold_slack_ns,0.073292
xcor,max_delays_ns,67.948
xcor,period_ns,8.474
xcor,power_mw,35.4362
xcor,setup_slack_ns,0.138415
xcor,synth_cells,86545
xcor,timed_endpoints,21494
xcor,wire_length_um,2.67601e+06
