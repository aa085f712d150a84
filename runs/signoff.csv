name,figure,value
ofe_strip-func,bench_cycles,75679
ofe_strip-func,bench_frame_overhead_cycles,4270
ofe_strip-func,bench_pixels_per_cycle,3.631
ofe_strip-func,bench_row_cycles,524.89
ofe_strip-func,cell_area_um2,11407.2
ofe_strip-func,core_area_um2,38500.1
ofe_strip-func,die_area_um2,39376.5
ofe_strip-func,excepted_endpoints,0
ofe_strip-func,exceptions,3
ofe_strip-func,hold_slack_ns,0.012346
ofe_strip-func,period_ns,0.943
ofe_strip-func,power_mw,69.9651
ofe_strip-func,setup_slack_ns,0.013606
ofe_strip-func,synth_cells,58626
ofe_strip-func,timed_endpoints,111753
ofe_strip-func,wire_length_um,432203
ofe_strip-shift,bench_cycles,75679
ofe_strip-shift,bench_frame_overhead_cycles,4270
ofe_strip-shift,bench_pixels_per_cycle,3.631
ofe_strip-shift,bench_row_cycles,524.89
ofe_strip-shift,cell_area_um2,11407.2
ofe_strip-shift,core_area_um2,38500.1
ofe_strip-shift,die_area_um2,39376.5
ofe_strip-shift,excepted_endpoints,0
ofe_strip-shift,exceptions,3
ofe_strip-shift,hold_slack_ns,0.012346
ofe_strip-shift,period_ns,0.943
ofe_strip-shift,power_mw,16.7682
ofe_strip-shift,setup_slack_ns,0.013606
ofe_strip-shift,synth_cells,58626
ofe_strip-shift,timed_endpoints,111753
ofe_strip-shift,wire_length_um,432203
ofe_top-func,bench_cycles,75679
ofe_top-func,bench_frame_overhead_cycles,4270
ofe_top-func,bench_pixels_per_cycle,3.631
ofe_top-func,bench_row_cycles,524.89
ofe_top-func,cell_area_um2,3343.98
ofe_top-func,core_area_um2,239833
ofe_top-func,die_area_um2,242056
ofe_top-func,excepted_endpoints,10
ofe_top-func,exceptions,10
ofe_top-func,hold_slack_ns,0.006187
ofe_top-func,max_delays_ns,2.829
ofe_top-func,period_ns,0.943
ofe_top-func,power_mw,334.876
ofe_top-func,setup_slack_ns,0.018418
ofe_top-func,synth_cells,12084
ofe_top-func,timed_endpoints,36734
ofe_top-func,wire_length_um,494471
ofe_top-shift,bench_cycles,75679
ofe_top-shift,bench_frame_overhead_cycles,4270
ofe_top-shift,bench_pixels_per_cycle,3.631
ofe_top-shift,bench_row_cycles,524.89
ofe_top-shift,cell_area_um2,3452.34
ofe_top-shift,core_area_um2,239833
ofe_top-shift,die_area_um2,242056
ofe_top-shift,excepted_endpoints,10
ofe_top-shift,exceptions,10
ofe_top-shift,hold_slack_ns,0.005739
ofe_top-shift,max_delays_ns,2.829
ofe_top-shift,period_ns,0.943
ofe_top-shift,power_mw,78.6497
ofe_top-shift,setup_slack_ns,0.01293
ofe_top-shift,synth_cells,12084
ofe_top-shift,timed_endpoints,36737
ofe_top-shift,wire_length_um,503402
