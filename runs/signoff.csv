name,figure,value
cbf,bench_interval_cycles,888
cbf,bench_latency_max_cycles,1776
cbf,bench_latency_min_cycles,1776
cbf,cell_area_um2,15050
cbf,core_area_um2,35196
cbf,die_area_um2,36028.2
cbf,excepted_endpoints,0
cbf,exceptions,1
cbf,hold_slack_ns,0.000255
cbf,latency_spread_cycles,0
cbf,period_ns,1.0416
cbf,power_mw,83.6377
cbf,setup_slack_ns,-0.010161
cbf,synth_cells,112285
cbf,timed_endpoints,43479
cbf,wire_length_um,1.05454e+06
