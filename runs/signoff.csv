name,figure,value
mvc_head,bench_label_line_cycles,3901
mvc_head,bench_line0_cycles,3860
mvc_head,bench_line_cycles,3882
mvc_head,bench_unlabelled_line_cycles,3952
mvc_head,cell_area_um2,9064.28
mvc_head,core_area_um2,14076.1
mvc_head,die_area_um2,14714.1
mvc_head,excepted_endpoints,1426
mvc_head,exceptions,20
mvc_head,hold_slack_ns,0.007471
mvc_head,max_delays_ns,7.734
mvc_head,period_ns,1
mvc_head,power_mw,20.1363
mvc_head,setup_slack_ns,0.027771
mvc_head,synth_cells,43790
mvc_head,timed_endpoints,84208
mvc_head,wire_length_um,322250
mvc_top,bench_label_line_cycles,3901
mvc_top,bench_line0_cycles,3860
mvc_top,bench_line_cycles,3882
mvc_top,bench_unlabelled_line_cycles,3952
mvc_top,cell_area_um2,5896.79
mvc_top,core_area_um2,121690
mvc_top,die_area_um2,124826
mvc_top,excepted_endpoints,2476
mvc_top,exceptions,18
mvc_top,hold_slack_ns,0.012045
mvc_top,max_delays_ns,3
mvc_top,period_ns,1
mvc_top,power_mw,189.508
mvc_top,setup_slack_ns,0.068209
mvc_top,synth_cells,26099
mvc_top,timed_endpoints,63282
mvc_top,wire_length_um,921056
