name,figure,value
sav_pipe,bench_cycles,15738
sav_pipe,bench_latency_cycles,34
sav_pipe,bench_lookups_per_cycle,4
sav_pipe,bench_sustained_lookups_per_cycle,3.5
sav_pipe,bench_window_cycles,2159
sav_pipe,cell_area_um2,4762.95
sav_pipe,core_area_um2,80551.5
sav_pipe,die_area_um2,83126.7
sav_pipe,excepted_endpoints,0
sav_pipe,exceptions,5
sav_pipe,hold_slack_ns,0.012554
sav_pipe,period_ns,0.709
sav_pipe,power_mw,241.376
sav_pipe,setup_slack_ns,0.040533
sav_pipe,synth_cells,18889
sav_pipe,timed_endpoints,35708
sav_pipe,wire_length_um,522130
sav_pipe_eco,bench_cycles,15738
sav_pipe_eco,bench_latency_cycles,34
sav_pipe_eco,bench_lookups_per_cycle,4
sav_pipe_eco,bench_sustained_lookups_per_cycle,3.5
sav_pipe_eco,bench_window_cycles,2159
sav_pipe_eco,cell_area_um2,4763.78
sav_pipe_eco,cells_added_or_moved,14
sav_pipe_eco,core_area_um2,80551.5
sav_pipe_eco,die_area_um2,83126.7
sav_pipe_eco,excepted_endpoints,0
sav_pipe_eco,exceptions,5
sav_pipe_eco,hold_slack_ns,0.012475
sav_pipe_eco,period_ns,0.709
sav_pipe_eco,power_mw,241.377
sav_pipe_eco,setup_slack_ns,0.040533
sav_pipe_eco,synth_cells,19406
sav_pipe_eco,timed_endpoints,35708
sav_pipe_eco,wire_length_um,522166
sav_top,bench_cycles,15738
sav_top,bench_latency_cycles,34
sav_top,bench_lookups_per_cycle,4
sav_top,bench_sustained_lookups_per_cycle,3.5
sav_top,bench_window_cycles,2159
sav_top,cell_area_um2,2784.55
sav_top,core_area_um2,404587
sav_top,die_area_um2,410667
sav_top,excepted_endpoints,32
sav_top,exceptions,9
sav_top,hold_slack_ns,0.001406
sav_top,max_delays_ns,0.709
sav_top,period_ns,0.709
sav_top,power_mw,1066.57
sav_top,setup_slack_ns,0.006525
sav_top,synth_cells,8270
sav_top,timed_endpoints,16874
sav_top,wire_length_um,344359
sav_top_eco,bench_cycles,15738
sav_top_eco,bench_latency_cycles,34
sav_top_eco,bench_lookups_per_cycle,4
sav_top_eco,bench_sustained_lookups_per_cycle,3.5
sav_top_eco,bench_window_cycles,2159
sav_top_eco,cell_area_um2,2784.55
sav_top_eco,core_area_um2,404587
sav_top_eco,die_area_um2,410667
sav_top_eco,excepted_endpoints,32
sav_top_eco,exceptions,9
sav_top_eco,hold_slack_ns,0.001406
sav_top_eco,max_delays_ns,0.709
sav_top_eco,period_ns,0.709
sav_top_eco,power_mw,1066.58
sav_top_eco,setup_slack_ns,0.006525
sav_top_eco,synth_cells,8270
sav_top_eco,timed_endpoints,16874
sav_top_eco,wire_length_um,344359
