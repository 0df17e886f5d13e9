name,figure,value
rhodora_adj,bench_cycles,11593
rhodora_adj,bench_response_interval_cycles,3.158
rhodora_adj,bench_result_interval_cycles,1
rhodora_adj,cell_area_um2,22908.9
rhodora_adj,core_area_um2,228083
rhodora_adj,die_area_um2,230317
rhodora_adj,hold_slack_ns,-0.014114
rhodora_adj,period_ns,0.709
rhodora_adj,power_mw,167.258
rhodora_adj,setup_slack_ns,-0.010895
rhodora_adj,synth_cells,82117
rhodora_adj,wire_length_um,1.13562e+06
