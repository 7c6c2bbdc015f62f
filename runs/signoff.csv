name,figure,value
hymettus_cbf,bench_cycles_per_output,2
hymettus_cbf,bench_lane0_deadline_cycles,13
hymettus_cbf,bench_latency_cycles,1057
hymettus_cbf,bench_workload_from_ns,113836
hymettus_cbf,bench_workload_to_ns,154060
hymettus_cbf,cell_area_um2,1.16805e+06
hymettus_cbf,core_area_um2,3.31287e+06
hymettus_cbf,die_area_um2,3.39386e+06
hymettus_cbf,excepted_endpoints,888
hymettus_cbf,exceptions,10
hymettus_cbf,hold_slack_ns,0.019746
hymettus_cbf,latency_spread_cycles,0
hymettus_cbf,max_delays_ns,7.1428
hymettus_cbf,period_ns,7.1428
hymettus_cbf,power_mw,145.32
hymettus_cbf,setup_slack_ns,0.245156
hymettus_cbf,synth_cells,34132
hymettus_cbf,timed_endpoints,46820
hymettus_cbf,wire_length_um,2.70382e+06
