name,figure,value
mvc_head,bench_label_line_cycles,3901
mvc_head,bench_line0_cycles,3860
mvc_head,bench_line_cycles,3882
mvc_head,bench_unlabelled_line_cycles,3952
mvc_head,cell_area_um2,8886.61
mvc_head,core_area_um2,14010.8
mvc_head,die_area_um2,14646.5
mvc_head,excepted_endpoints,1426
mvc_head,exceptions,20
mvc_head,hold_slack_ns,0.010807
mvc_head,max_delays_ns,7.734
mvc_head,period_ns,1
mvc_head,power_mw,20.0111
mvc_head,setup_slack_ns,0.029593
mvc_head,synth_cells,43387
mvc_head,timed_endpoints,84190
mvc_head,wire_length_um,318028
mvc_head_eco,bench_label_line_cycles,3901
mvc_head_eco,bench_line0_cycles,3860
mvc_head_eco,bench_line_cycles,3882
mvc_head_eco,bench_unlabelled_line_cycles,3952
mvc_head_eco,cell_area_um2,8912.26
mvc_head_eco,core_area_um2,14010.8
mvc_head_eco,die_area_um2,14646.5
mvc_head_eco,excepted_endpoints,1426
mvc_head_eco,exceptions,20
mvc_head_eco,hold_slack_ns,0.00837
mvc_head_eco,max_delays_ns,7.734
mvc_head_eco,period_ns,1
mvc_head_eco,power_mw,20.0672
mvc_head_eco,setup_slack_ns,0.006026
mvc_head_eco,synth_cells,43779
mvc_head_eco,timed_endpoints,84196
mvc_head_eco,wire_length_um,341524
mvc_top,bench_label_line_cycles,3901
mvc_top,bench_line0_cycles,3860
mvc_top,bench_line_cycles,3882
mvc_top,bench_unlabelled_line_cycles,3952
mvc_top,cell_area_um2,5769.87
mvc_top,core_area_um2,121400
mvc_top,die_area_um2,124532
mvc_top,excepted_endpoints,2476
mvc_top,exceptions,18
mvc_top,hold_slack_ns,0.003431
mvc_top,max_delays_ns,3
mvc_top,period_ns,1
mvc_top,power_mw,188.667
mvc_top,setup_slack_ns,0.03359
mvc_top,synth_cells,26099
mvc_top,timed_endpoints,63282
mvc_top,wire_length_um,921980
mvc_top_eco,bench_label_line_cycles,3901
mvc_top_eco,bench_line0_cycles,3860
mvc_top_eco,bench_line_cycles,3882
mvc_top_eco,bench_unlabelled_line_cycles,3952
mvc_top_eco,cell_area_um2,5737.43
mvc_top_eco,core_area_um2,121400
mvc_top_eco,die_area_um2,124532
mvc_top_eco,excepted_endpoints,2476
mvc_top_eco,exceptions,18
mvc_top_eco,hold_slack_ns,0.009003
mvc_top_eco,max_delays_ns,3
mvc_top_eco,period_ns,1
mvc_top_eco,power_mw,188.402
mvc_top_eco,setup_slack_ns,0.037073
mvc_top_eco,synth_cells,26099
mvc_top_eco,timed_endpoints,63282
mvc_top_eco,wire_length_um,919158
