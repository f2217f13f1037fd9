name,figure,value
hsb_bank,bench_combine_llrs_per_cycle,63.31
hsb_bank,bench_cycles,14418
hsb_bank,bench_readout_latency_cycles,6
hsb_bank,bench_readout_llrs_per_cycle,128
hsb_bank,bench_retransmission_llrs_per_cycle,62.69
hsb_bank,cell_area_um2,2044.51
hsb_bank,core_area_um2,9623.53
hsb_bank,die_area_um2,10133.5
hsb_bank,excepted_endpoints,0
hsb_bank,exceptions,1
hsb_bank,hold_slack_ns,0.006997
hsb_bank,period_ns,0.69
hsb_bank,power_mw,56.3277
hsb_bank,setup_slack_ns,0.019108
hsb_bank,synth_cells,11045
hsb_bank,timed_endpoints,15108
hsb_bank,wire_length_um,122188
hsb_stream,bench_combine_llrs_per_cycle,63.31
hsb_stream,bench_cycles,14418
hsb_stream,bench_readout_latency_cycles,6
hsb_stream,bench_readout_llrs_per_cycle,128
hsb_stream,bench_retransmission_llrs_per_cycle,62.69
hsb_stream,cell_area_um2,4852.24
hsb_stream,core_area_um2,7403.43
hsb_stream,die_area_um2,7790.09
hsb_stream,excepted_endpoints,0
hsb_stream,exceptions,1
hsb_stream,hold_slack_ns,0.005203
hsb_stream,period_ns,0.69
hsb_stream,power_mw,21.4299
hsb_stream,setup_slack_ns,-2.23575
hsb_stream,synth_cells,28539
hsb_stream,timed_endpoints,32919
hsb_stream,wire_length_um,226123
