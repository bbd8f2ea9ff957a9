name,figure,value
dbf_cluster,bench_bist_from_ns,45261
dbf_cluster,bench_bist_to_ns,45669.2
dbf_cluster,bench_filter_units,2
dbf_cluster,bench_mb_cycles,25.81
dbf_cluster,bench_window_from_ns,1904.8
dbf_cluster,bench_window_to_ns,3028.7
dbf_cluster,cell_area_um2,16979
dbf_cluster,core_area_um2,263826
dbf_cluster,die_area_um2,263826
dbf_cluster,excepted_endpoints,2492
dbf_cluster,exceptions,44
dbf_cluster,hold_slack_ns,0.003883
dbf_cluster,max_delays_ns,2.6803
dbf_cluster,mb_cycles_over_budget,-6.19
dbf_cluster,period_ns,0.6803
dbf_cluster,power_mw,381.937
dbf_cluster,setup_slack_ns,0.003333
dbf_cluster,synth_cells,57078
dbf_cluster,timed_endpoints,231748
dbf_cluster,wire_length_um,2.07556e+06
dbf_engine,bench_bist_from_ns,45261
dbf_engine,bench_bist_to_ns,45669.2
dbf_engine,bench_filter_units,2
dbf_engine,bench_mb_cycles,25.81
dbf_engine,bench_window_from_ns,1904.8
dbf_engine,bench_window_to_ns,3028.7
dbf_engine,cell_area_um2,11125.5
dbf_engine,core_area_um2,23937.6
dbf_engine,die_area_um2,23937.6
dbf_engine,excepted_endpoints,0
dbf_engine,exceptions,10
dbf_engine,hold_slack_ns,0.008577
dbf_engine,mb_cycles_over_budget,-6.19
dbf_engine,period_ns,0.6803
dbf_engine,power_mw,69.3936
dbf_engine,setup_slack_ns,0.01311
dbf_engine,synth_cells,57518
dbf_engine,timed_endpoints,127992
dbf_engine,wire_length_um,668603
