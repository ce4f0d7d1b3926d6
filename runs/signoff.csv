name,figure,value
chest,bench_cycles,160858
chest,bench_est_per_kcycle,500
chest,bench_lanes,2
chest,bench_latency_cycles,22
chest,cell_area_um2,19206.1
chest,core_area_um2,50861.3
chest,die_area_um2,52868.7
chest,die_aspect,1.48854
chest,est_rate_vs_target,1
chest,excepted_endpoints,18236
chest,exceptions,20
chest,hold_slack_ns,0.004978
chest,max_delays_ns,31.6947
chest,period_ns,0.6779
chest,power_mw,126.177
chest,setup_slack_ns,0.010242
chest,synth_cells,100806
chest,timed_endpoints,96698
chest,wire_length_um,970280
