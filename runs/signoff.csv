name,figure,value
beam_decoder,bench_cycles_per_step,160
beam_decoder,cell_area_um2,12451.5
beam_decoder,core_area_um2,61996.9
beam_decoder,die_area_um2,63099.4
beam_decoder,excepted_endpoints,370
beam_decoder,exceptions,10
beam_decoder,hold_slack_ns,0.010072
beam_decoder,max_delays_ns,0.8333
beam_decoder,period_ns,0.8333
beam_decoder,power_mw,165.521
beam_decoder,setup_slack_ns,0.046065
beam_decoder,synth_cells,66455
beam_decoder,timed_endpoints,65585
beam_decoder,wire_length_um,1.16089e+06
beam_decoder-1.0.1,bench_cycles_per_step,160
beam_decoder-1.0.1,cell_area_um2,12451.5
beam_decoder-1.0.1,core_area_um2,61996.9
beam_decoder-1.0.1,die_area_um2,63099.4
beam_decoder-1.0.1,excepted_endpoints,370
beam_decoder-1.0.1,exceptions,10
beam_decoder-1.0.1,hold_slack_ns,0.010047
beam_decoder-1.0.1,max_delays_ns,0.8333
beam_decoder-1.0.1,period_ns,0.8333
beam_decoder-1.0.1,power_mw,165.529
beam_decoder-1.0.1,setup_slack_ns,0.044247
beam_decoder-1.0.1,synth_cells,66171
beam_decoder-1.0.1,timed_endpoints,65585
beam_decoder-1.0.1,wire_length_um,1.16591e+06
beam_decoder-1.1,bench_cycles_per_step,160
beam_decoder-1.1,cell_area_um2,12451.5
beam_decoder-1.1,core_area_um2,61996.9
beam_decoder-1.1,die_area_um2,63099.4
beam_decoder-1.1,excepted_endpoints,370
beam_decoder-1.1,exceptions,10
beam_decoder-1.1,hold_slack_ns,0.010018
beam_decoder-1.1,max_delays_ns,0.8333
beam_decoder-1.1,period_ns,0.8333
beam_decoder-1.1,power_mw,165.525
beam_decoder-1.1,setup_slack_ns,0.046009
beam_decoder-1.1,synth_cells,66176
beam_decoder-1.1,timed_endpoints,65593
beam_decoder-1.1,wire_length_um,1.16149e+06
beam_decoder-1.1.1,bench_cycles_per_step,160
beam_decoder-1.1.1,cell_area_um2,12451.5
beam_decoder-1.1.1,core_area_um2,61996.9
beam_decoder-1.1.1,die_area_um2,63099.4
beam_decoder-1.1.1,excepted_endpoints,370
beam_decoder-1.1.1,exceptions,10
beam_decoder-1.1.1,hold_slack_ns,0.01003
beam_decoder-1.1.1,max_delays_ns,0.8333
beam_decoder-1.1.1,period_ns,0.8333
beam_decoder-1.1.1,power_mw,165.533
beam_decoder-1.1.1,setup_slack_ns,0.03649
beam_decoder-1.1.1,synth_cells,66046
beam_decoder-1.1.1,timed_endpoints,65593
beam_decoder-1.1.1,wire_length_um,1.16716e+06
beam_decoder_1333,bench_cycles_per_step,160
beam_decoder_1333,cell_area_um2,13154
beam_decoder_1333,core_area_um2,61996.9
beam_decoder_1333,die_area_um2,63099.4
beam_decoder_1333,excepted_endpoints,370
beam_decoder_1333,exceptions,12
beam_decoder_1333,hold_slack_ns,0.011299
beam_decoder_1333,max_delays_ns,0.75
beam_decoder_1333,period_ns,0.75
beam_decoder_1333,power_mw,188.197
beam_decoder_1333,setup_slack_ns,0.035182
beam_decoder_1333,steps_per_us,8.33333
beam_decoder_1333,synth_cells,67137
beam_decoder_1333,timed_endpoints,98385
beam_decoder_1333,wire_length_um,1.25825e+06
beam_decoder_1333-1.1.1,bench_cycles_per_step,160
beam_decoder_1333-1.1.1,cell_area_um2,13154
beam_decoder_1333-1.1.1,core_area_um2,61996.9
beam_decoder_1333-1.1.1,die_area_um2,63099.4
beam_decoder_1333-1.1.1,excepted_endpoints,370
beam_decoder_1333-1.1.1,exceptions,12
beam_decoder_1333-1.1.1,hold_slack_ns,0.011371
beam_decoder_1333-1.1.1,max_delays_ns,0.75
beam_decoder_1333-1.1.1,period_ns,0.75
beam_decoder_1333-1.1.1,power_mw,188.206
beam_decoder_1333-1.1.1,setup_slack_ns,0.035186
beam_decoder_1333-1.1.1,steps_per_us,8.33333
beam_decoder_1333-1.1.1,synth_cells,65999
beam_decoder_1333-1.1.1,timed_endpoints,98385
beam_decoder_1333-1.1.1,wire_length_um,1.26276e+06
beam_decoder_1_2,bench_cycles_per_step,160
beam_decoder_1_2,cell_area_um2,12403.1
beam_decoder_1_2,core_area_um2,61996.9
beam_decoder_1_2,die_area_um2,63099.4
beam_decoder_1_2,excepted_endpoints,370
beam_decoder_1_2,exceptions,12
beam_decoder_1_2,hold_slack_ns,0.011095
beam_decoder_1_2,max_delays_ns,0.8333
beam_decoder_1_2,period_ns,0.8333
beam_decoder_1_2,power_mw,109.308
beam_decoder_1_2,setup_slack_ns,0.027042
beam_decoder_1_2,steps_per_us,7.5003
beam_decoder_1_2,synth_cells,65931
beam_decoder_1_2,timed_endpoints,98448
beam_decoder_1_2,wire_length_um,1.14275e+06
