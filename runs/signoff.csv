name,figure,value
hsb_bank,bench_combine_llrs_per_cycle,63.85
hsb_bank,bench_cycles,21634
hsb_bank,bench_readout_latency_cycles,8
hsb_bank,bench_readout_llrs_per_cycle,128
hsb_bank,bench_retransmission_llrs_per_cycle,63.11
hsb_bank,cell_area_um2,2102.26
hsb_bank,core_area_um2,9428.24
hsb_bank,die_area_um2,9857.6
hsb_bank,excepted_endpoints,0
hsb_bank,exceptions,1
hsb_bank,hold_slack_ns,0.007904
hsb_bank,period_ns,0.69
hsb_bank,power_mw,55.5611
hsb_bank,setup_slack_ns,0.024155
hsb_bank,synth_cells,11349
hsb_bank,timed_endpoints,15108
hsb_bank,wire_length_um,105478
hsb_stream,bench_combine_llrs_per_cycle,63.77
hsb_stream,bench_cycles,21682
hsb_stream,bench_readout_latency_cycles,8
hsb_stream,bench_readout_llrs_per_cycle,128
hsb_stream,bench_retransmission_llrs_per_cycle,63.06
hsb_stream,cell_area_um2,5549.03
hsb_stream,core_area_um2,8211.75
hsb_stream,die_area_um2,8610.66
hsb_stream,excepted_endpoints,0
hsb_stream,exceptions,1
hsb_stream,hold_slack_ns,0.006701
hsb_stream,period_ns,0.69
hsb_stream,power_mw,24.1187
hsb_stream,setup_slack_ns,0.003148
hsb_stream,synth_cells,31375
hsb_stream,timed_endpoints,37694
hsb_stream,wire_length_um,270256
umbrail_hsb,bench_combine_llrs_per_cycle,63.85
umbrail_hsb,bench_cycles,21634
umbrail_hsb,bench_readout_latency_cycles,8
umbrail_hsb,bench_readout_llrs_per_cycle,128
umbrail_hsb,bench_retransmission_llrs_per_cycle,63.11
umbrail_hsb,cell_area_um2,20750.9
umbrail_hsb,core_area_um2,193783
umbrail_hsb,die_area_um2,206151
umbrail_hsb,die_aspect_ratio,1.46012
umbrail_hsb,excepted_endpoints,1064
umbrail_hsb,exceptions,16
umbrail_hsb,hold_slack_ns,0.007712
umbrail_hsb,max_delays_ns,10.69
umbrail_hsb,period_ns,0.69
umbrail_hsb,power_mw,636.891
umbrail_hsb,setup_slack_ns,-0.091512
umbrail_hsb,synth_cells,104104
umbrail_hsb,timed_endpoints,118916
umbrail_hsb,wire_length_um,2.56139e+06
