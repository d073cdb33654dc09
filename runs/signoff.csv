name,figure,value
ldpc_decoder,bench_sector_cycles,9216
ldpc_decoder,cell_area_um2,32106.5
ldpc_decoder,core_area_um2,167842
ldpc_decoder,die_area_um2,175150
ldpc_decoder,excepted_endpoints,472
ldpc_decoder,exceptions,18
ldpc_decoder,hold_slack_ns,0.005451
ldpc_decoder,max_delays_ns,21.9955
ldpc_decoder,period_ns,0.714
ldpc_decoder,power_mw,466.711
ldpc_decoder,setup_slack_ns,0.001017
ldpc_decoder,synth_cells,132698
ldpc_decoder,timed_endpoints,165206
ldpc_decoder,wire_length_um,4.16663e+06
