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
rhodora_adj,bench_cycles,20075
rhodora_adj,bench_response_interval_cycles,3.027
rhodora_adj,bench_result_interval_cycles,1
rhodora_adj,cell_area_um2,22866
rhodora_adj,core_area_um2,239317
rhodora_adj,die_area_um2,241685
rhodora_adj,hold_slack_ns,0.003689
rhodora_adj,period_ns,0.709
rhodora_adj,power_mw,314.184
rhodora_adj,setup_slack_ns,0.021659
rhodora_adj,synth_cells,83231
rhodora_adj,wire_length_um,1.12594e+06
