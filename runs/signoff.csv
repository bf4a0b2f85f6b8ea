name,figure,value
acq,bench_pass_cycles,138
acq,cell_area_um2,706673
acq,core_area_um2,1.92165e+06
acq,die_area_um2,1.94295e+06
acq,excepted_endpoints,4302
acq,exceptions,14
acq,hold_slack_ns,0.064789
acq,max_delays_ns,8
acq,period_ns,8.333
acq,power_mw,27.6283
acq,setup_slack_ns,0.590872
acq,synth_cells,35159
acq,timed_endpoints,27380
acq,wire_length_um,1.97721e+06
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
