name,figure,value
ldpc_decoder,bench_sector_cycles,9216
ldpc_decoder,cell_area_um2,32525
ldpc_decoder,core_area_um2,167842
ldpc_decoder,die_area_um2,175150
ldpc_decoder,excepted_endpoints,472
ldpc_decoder,exceptions,16
ldpc_decoder,hold_slack_ns,0.007736
ldpc_decoder,max_delays_ns,15.714
ldpc_decoder,period_ns,0.714
ldpc_decoder,power_mw,464.954
ldpc_decoder,setup_slack_ns,0.014778
ldpc_decoder,synth_cells,133533
ldpc_decoder,timed_endpoints,165234
ldpc_decoder,wire_length_um,4.19149e+06
ldpc_decoder-b0,bench_sector_cycles,9216
ldpc_decoder-b0,cell_area_um2,32555.1
ldpc_decoder-b0,core_area_um2,167842
ldpc_decoder-b0,die_area_um2,175150
ldpc_decoder-b0,eco_changed_pct,0.529456
ldpc_decoder-b0,excepted_endpoints,472
ldpc_decoder-b0,exceptions,16
ldpc_decoder-b0,hold_slack_ns,0.002736
ldpc_decoder-b0,max_delays_ns,15.714
ldpc_decoder-b0,period_ns,0.714
ldpc_decoder-b0,power_mw,464.997
ldpc_decoder-b0,setup_slack_ns,0.014867
ldpc_decoder-b0,synth_cells,133533
ldpc_decoder-b0,timed_endpoints,165234
ldpc_decoder-b0,wire_length_um,4.18908e+06
