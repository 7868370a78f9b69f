name,figure,value
sav_pipe,bench_cycles,17938
sav_pipe,bench_latency_cycles,34
sav_pipe,bench_lookups_per_cycle,4
sav_pipe,bench_sustained_lookups_per_cycle,3.5
sav_pipe,bench_window_cycles,2159
sav_pipe,cell_area_um2,4918.42
sav_pipe,core_area_um2,80551.5
sav_pipe,die_area_um2,83126.7
sav_pipe,excepted_endpoints,0
sav_pipe,exceptions,5
sav_pipe,hold_slack_ns,0.010275
sav_pipe,period_ns,0.709
sav_pipe,power_mw,241.241
sav_pipe,setup_slack_ns,0.011285
sav_pipe,synth_cells,18937
sav_pipe,timed_endpoints,35708
sav_pipe,wire_length_um,531948
sav_pipe_eco,bench_cycles,17938
sav_pipe_eco,bench_latency_cycles,34
sav_pipe_eco,bench_lookups_per_cycle,4
sav_pipe_eco,bench_sustained_lookups_per_cycle,3.5
sav_pipe_eco,bench_window_cycles,2159
sav_pipe_eco,cell_area_um2,4919.34
sav_pipe_eco,cells_added_or_moved,11
sav_pipe_eco,core_area_um2,80551.5
sav_pipe_eco,die_area_um2,83126.7
sav_pipe_eco,excepted_endpoints,0
sav_pipe_eco,exceptions,5
sav_pipe_eco,hold_slack_ns,0.010275
sav_pipe_eco,period_ns,0.709
sav_pipe_eco,power_mw,241.242
sav_pipe_eco,setup_slack_ns,0.011285
sav_pipe_eco,synth_cells,19356
sav_pipe_eco,timed_endpoints,35708
sav_pipe_eco,wire_length_um,532217
sav_top,bench_cycles,17938
sav_top,bench_latency_cycles,34
sav_top,bench_lookups_per_cycle,4
sav_top,bench_sustained_lookups_per_cycle,3.5
sav_top,bench_window_cycles,2159
sav_top,cell_area_um2,2864.78
sav_top,core_area_um2,404587
sav_top,die_area_um2,410667
sav_top,excepted_endpoints,24
sav_top,exceptions,9
sav_top,hold_slack_ns,0.001994
sav_top,max_delays_ns,0.709
sav_top,period_ns,0.709
sav_top,power_mw,1065.07
sav_top,setup_slack_ns,0.003192
sav_top,synth_cells,8228
sav_top,timed_endpoints,16880
sav_top,wire_length_um,346546
sav_top_eco,bench_cycles,17938
sav_top_eco,bench_latency_cycles,34
sav_top_eco,bench_lookups_per_cycle,4
sav_top_eco,bench_sustained_lookups_per_cycle,3.5
sav_top_eco,bench_window_cycles,2159
sav_top_eco,cell_area_um2,2864.78
sav_top_eco,core_area_um2,404587
sav_top_eco,die_area_um2,410667
sav_top_eco,excepted_endpoints,24
sav_top_eco,exceptions,9
sav_top_eco,hold_slack_ns,0.001994
sav_top_eco,max_delays_ns,0.709
sav_top_eco,period_ns,0.709
sav_top_eco,power_mw,1065.08
sav_top_eco,setup_slack_ns,0.003192
sav_top_eco,synth_cells,8228
sav_top_eco,timed_endpoints,16880
sav_top_eco,wire_length_um,346546
