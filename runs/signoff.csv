name,figure,value
acq,bench_pass_cycles,138
acq,cell_area_um2,702891
acq,core_area_um2,1.92165e+06
acq,die_area_um2,1.94295e+06
acq,excepted_endpoints,4308
acq,exceptions,14
acq,hold_slack_ns,0.072081
acq,max_delays_ns,8
acq,period_ns,8.333
acq,power_mw,27.7562
acq,setup_slack_ns,0.545124
acq,synth_cells,34826
acq,timed_endpoints,27398
acq,wire_length_um,2.00444e+06
acq-eco1,bench_pass_cycles,138
acq-eco1,cell_area_um2,672752
acq-eco1,core_area_um2,1.92165e+06
acq-eco1,die_area_um2,1.94295e+06
acq-eco1,excepted_endpoints,4256
acq-eco1,exceptions,14
acq-eco1,hold_slack_ns,0.043367
acq-eco1,max_delays_ns,8
acq-eco1,period_ns,8.333
acq-eco1,power_mw,27.9513
acq-eco1,setup_slack_ns,0.371664
acq-eco1,synth_cells,33353
acq-eco1,timed_endpoints,27228
acq-eco1,wire_length_um,2.05676e+06
acq140,bench_pass_cycles,138
acq140,cell_area_um2,718161
acq140,core_area_um2,1.92165e+06
acq140,die_area_um2,1.94295e+06
acq140,excepted_endpoints,4300
acq140,exceptions,14
acq140,hold_slack_ns,0.110972
acq140,max_delays_ns,7
acq140,period_ns,7.142
acq140,power_mw,32.4047
acq140,setup_slack_ns,0.125178
acq140,synth_cells,35235
acq140,timed_endpoints,27374
acq140,wire_length_um,2.02592e+06
