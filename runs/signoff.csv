name,figure,value
hsb_bank,bench_combine_llrs_per_cycle,63.6
hsb_bank,bench_cycles,21007
hsb_bank,bench_readout_latency_cycles,8
hsb_bank,bench_readout_llrs_per_cycle,128
hsb_bank,bench_retransmission_llrs_per_cycle,62.44
hsb_bank,cell_area_um2,2102.26
hsb_bank,core_area_um2,9428.24
hsb_bank,die_area_um2,9857.6
hsb_bank,excepted_endpoints,0
hsb_bank,exceptions,1
hsb_bank,hold_slack_ns,0.007904
hsb_bank,period_ns,0.69
hsb_bank,power_mw,55.5496
hsb_bank,setup_slack_ns,0.024155
hsb_bank,synth_cells,11349
hsb_bank,timed_endpoints,15108
hsb_bank,wire_length_um,105478
hsb_stream,bench_combine_llrs_per_cycle,63.6
hsb_stream,bench_cycles,21007
hsb_stream,bench_readout_latency_cycles,8
hsb_stream,bench_readout_llrs_per_cycle,128
hsb_stream,bench_retransmission_llrs_per_cycle,62.44
hsb_stream,cell_area_um2,5239.53
hsb_stream,core_area_um2,7794.64
hsb_stream,die_area_um2,8182.35
hsb_stream,excepted_endpoints,0
hsb_stream,exceptions,1
hsb_stream,hold_slack_ns,0.005598
hsb_stream,period_ns,0.69
hsb_stream,power_mw,23.2961
hsb_stream,setup_slack_ns,0.009127
hsb_stream,synth_cells,29258
hsb_stream,timed_endpoints,35624
hsb_stream,wire_length_um,254465
umbrail_hsb,bench_combine_llrs_per_cycle,63.6
umbrail_hsb,bench_cycles,21007
umbrail_hsb,bench_readout_latency_cycles,8
umbrail_hsb,bench_readout_llrs_per_cycle,128
umbrail_hsb,bench_retransmission_llrs_per_cycle,62.44
umbrail_hsb,cell_area_um2,20532.1
umbrail_hsb,core_area_um2,191881
umbrail_hsb,die_area_um2,213595
umbrail_hsb,excepted_endpoints,1060
umbrail_hsb,exceptions,16
umbrail_hsb,hold_slack_ns,-0.004419
umbrail_hsb,max_delays_ns,10.69
umbrail_hsb,period_ns,0.69
umbrail_hsb,power_mw,630.304
umbrail_hsb,setup_slack_ns,-0.023392
umbrail_hsb,synth_cells,103612
umbrail_hsb,timed_endpoints,118024
umbrail_hsb,wire_length_um,2.39723e+06
