name,figure,value
mvc_head,bench_label_line_cycles,3865
mvc_head,bench_line_cycles,3882
mvc_head,cell_area_um2,9048.87
mvc_head,core_area_um2,14010.8
mvc_head,die_area_um2,14646.5
mvc_head,excepted_endpoints,1426
mvc_head,exceptions,20
mvc_head,hold_slack_ns,0.004581
mvc_head,max_delays_ns,7.734
mvc_head,period_ns,1
mvc_head,power_mw,20.0792
mvc_head,setup_slack_ns,0.028864
mvc_head,synth_cells,43107
mvc_head,timed_endpoints,84277
mvc_head,wire_length_um,321276
