name,figure,value
adj_channel,bench_cycles,20157
adj_channel,bench_response_interval_cycles,2.668
adj_channel,bench_result_interval_cycles,1
adj_channel,cell_area_um2,20036.7
adj_channel,core_area_um2,27500.9
adj_channel,die_area_um2,28358.6
adj_channel,excepted_endpoints,2042
adj_channel,exceptions,30
adj_channel,hold_slack_ns,0.013171
adj_channel,max_delays_ns,0.5
adj_channel,period_ns,0.709
adj_channel,power_mw,37.4688
adj_channel,setup_slack_ns,0.024656
adj_channel,synth_cells,99107
adj_channel,timed_endpoints,111706
adj_channel,wire_length_um,725906
rhodora_adj,bench_cycles,20157
rhodora_adj,bench_response_interval_cycles,2.668
rhodora_adj,bench_result_interval_cycles,1
rhodora_adj,cell_area_um2,23898.2
rhodora_adj,core_area_um2,239317
rhodora_adj,die_area_um2,241685
rhodora_adj,hold_slack_ns,0.009192
rhodora_adj,period_ns,0.709
rhodora_adj,power_mw,320.635
rhodora_adj,setup_slack_ns,0.019724
rhodora_adj,synth_cells,87966
rhodora_adj,wire_length_um,1.15637e+06
