name,figure,value
cbf,bench_interval_cycles,640
cbf,bench_latency_max_cycles,1312
cbf,bench_latency_min_cycles,1312
cbf,cell_area_um2,10648.9
cbf,core_area_um2,27923.6
cbf,die_area_um2,28665.4
cbf,excepted_endpoints,0
cbf,exceptions,1
cbf,hold_slack_ns,-0.00061
cbf,latency_spread_cycles,0
cbf,period_ns,1.0416
cbf,power_mw,62.069
cbf,setup_slack_ns,-0.113865
cbf,synth_cells,79473
cbf,timed_endpoints,33844
cbf,wire_length_um,697924
