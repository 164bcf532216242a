name,figure,value
fie_cluster,bench_batch_cycles,3584
fie_cluster,cell_area_um2,1992.58
fie_cluster,core_area_um2,27836.8
fie_cluster,die_area_um2,28568.4
fie_cluster,excepted_endpoints,0
fie_cluster,exceptions,2
fie_cluster,hold_slack_ns,0.019817
fie_cluster,period_ns,1
fie_cluster,power_mw,66.8645
fie_cluster,setup_slack_ns,0.052135
fie_cluster,synth_cells,12847
fie_cluster,timed_endpoints,9660
fie_cluster,wire_length_um,239869
fie_engine,bench_batch_cycles,3584
fie_engine,cell_area_um2,4281.8
fie_engine,core_area_um2,178371
fie_engine,die_area_um2,180529
fie_engine,excepted_endpoints,164
fie_engine,exceptions,12
fie_engine,hold_slack_ns,0.006174
fie_engine,max_delays_ns,3
fie_engine,period_ns,1
fie_engine,power_mw,320.502
fie_engine,setup_slack_ns,0.01051
fie_engine,synth_cells,15262
fie_engine,timed_endpoints,26521
fie_engine,wire_length_um,759996
