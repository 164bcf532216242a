name,figure,value
fie_cluster,bench_batch_cycles,3584
fie_cluster,cell_area_um2,2025.23
fie_cluster,core_area_um2,27836.8
fie_cluster,die_area_um2,28568.4
fie_cluster,excepted_endpoints,0
fie_cluster,exceptions,2
fie_cluster,hold_slack_ns,0.013572
fie_cluster,period_ns,1
fie_cluster,power_mw,72.2426
fie_cluster,setup_slack_ns,0.204748
fie_cluster,synth_cells,13722
fie_cluster,timed_endpoints,9664
fie_cluster,wire_length_um,252915
