name,figure,value
adj_channel,bench_cycles,20075
adj_channel,bench_response_interval_cycles,3.027
adj_channel,bench_result_interval_cycles,1
adj_channel,cell_area_um2,18526.4
adj_channel,core_area_um2,27500.9
adj_channel,die_area_um2,28358.6
adj_channel,excepted_endpoints,2058
adj_channel,exceptions,30
adj_channel,hold_slack_ns,0.008326
adj_channel,max_delays_ns,0.5
adj_channel,period_ns,0.709
adj_channel,power_mw,36.3205
adj_channel,setup_slack_ns,0.027264
adj_channel,synth_cells,92738
adj_channel,timed_endpoints,103306
adj_channel,wire_length_um,725019
rhodora_adj,bench_cycles,11593
rhodora_adj,bench_response_interval_cycles,3.158
rhodora_adj,bench_result_interval_cycles,1
rhodora_adj,cell_area_um2,22754.3
rhodora_adj,core_area_um2,228083
rhodora_adj,die_area_um2,230317
rhodora_adj,hold_slack_ns,-0.042977
rhodora_adj,period_ns,0.709
rhodora_adj,power_mw,323.163
rhodora_adj,setup_slack_ns,0.006311
rhodora_adj,synth_cells,82117
rhodora_adj,wire_length_um,1.08294e+06
