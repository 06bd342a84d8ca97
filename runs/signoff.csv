name,figure,value
agg_combiner,bench_bank_rate,0.5
agg_combiner,bench_hot_rate,1
agg_combiner,bench_uniform_rate,0.9965
agg_combiner,cell_area_um2,12732
agg_combiner,core_area_um2,42860.8
agg_combiner,die_area_um2,44705.1
agg_combiner,excepted_endpoints,26168
agg_combiner,exceptions,14
agg_combiner,hold_slack_ns,0.002019
agg_combiner,max_delays_ns,12.159
agg_combiner,period_ns,0.909
agg_combiner,power_mw,71.7157
agg_combiner,setup_slack_ns,0.00829
agg_combiner,synth_cells,69052
agg_combiner,timed_endpoints,81281
agg_combiner,wire_length_um,709732
agg_combiner_error_flag,bench_bank_rate,0.5
agg_combiner_error_flag,bench_hot_rate,1
agg_combiner_error_flag,bench_uniform_rate,0.9965
agg_combiner_error_flag,cell_area_um2,12732
agg_combiner_error_flag,core_area_um2,42860.8
agg_combiner_error_flag,die_area_um2,44705.1
agg_combiner_error_flag,excepted_endpoints,26170
agg_combiner_error_flag,exceptions,14
agg_combiner_error_flag,hold_slack_ns,0.001653
agg_combiner_error_flag,max_delays_ns,12.159
agg_combiner_error_flag,period_ns,0.909
agg_combiner_error_flag,power_mw,71.7158
agg_combiner_error_flag,setup_slack_ns,0.00829
agg_combiner_error_flag,synth_cells,69103
agg_combiner_error_flag,timed_endpoints,81283
agg_combiner_error_flag,wire_length_um,709821
agg_combiner_fifo_reset,bench_bank_rate,0.5
agg_combiner_fifo_reset,bench_hot_rate,1
agg_combiner_fifo_reset,bench_uniform_rate,0.9965
agg_combiner_fifo_reset,cell_area_um2,12732
agg_combiner_fifo_reset,core_area_um2,42860.8
agg_combiner_fifo_reset,die_area_um2,44705.1
agg_combiner_fifo_reset,excepted_endpoints,26170
agg_combiner_fifo_reset,exceptions,14
agg_combiner_fifo_reset,hold_slack_ns,0.001653
agg_combiner_fifo_reset,max_delays_ns,12.159
agg_combiner_fifo_reset,period_ns,0.909
agg_combiner_fifo_reset,power_mw,71.7158
agg_combiner_fifo_reset,setup_slack_ns,0.00829
agg_combiner_fifo_reset,synth_cells,69102
agg_combiner_fifo_reset,timed_endpoints,81283
agg_combiner_fifo_reset,wire_length_um,709853
