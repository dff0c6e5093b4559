name,figure,value
map_engine,bench_hit_to_write_cycles,7
map_engine,bench_hits_per_cycle,5.978
map_engine,bench_lanes,5
map_engine,cell_area_um2,13017.1
map_engine,core_area_um2,38041.4
map_engine,die_area_um2,38888.7
map_engine,excepted_endpoints,80
map_engine,exceptions,9
map_engine,hits_per_lane_cycle,1.1956
map_engine,hold_slack_ns,0.012264
map_engine,max_delays_ns,0.3
map_engine,period_ns,0.7143
map_engine,power_mw,174.537
map_engine,setup_slack_ns,0
map_engine,synth_cells,76476
map_engine,timed_endpoints,157362
map_engine,wire_length_um,581715
rsm_top,bench_cycles,24665
rsm_top,bench_mbist_cycles,40974
rsm_top,bench_workload_events,19389
rsm_top,bench_workload_hit_beats,28527
rsm_top,bench_workload_hits,176551
rsm_top,cell_area_um2,10472.6
rsm_top,core_area_um2,237512
rsm_top,die_area_um2,241808
rsm_top,excepted_endpoints,2184
rsm_top,exceptions,23
rsm_top,hold_slack_ns,0.008932
rsm_top,max_delays_ns,12.1429
rsm_top,period_ns,0.7143
rsm_top,power_mw,573.219
rsm_top,setup_slack_ns,0.018638
rsm_top,synth_cells,54747
rsm_top,timed_endpoints,157908
rsm_top,wire_length_um,853246
