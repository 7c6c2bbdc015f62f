name,figure,value
hymettus_cbf,bench_cycles_per_output,2
hymettus_cbf,bench_lane0_deadline_cycles,13
hymettus_cbf,bench_latency_cycles,1057
hymettus_cbf,bench_workload_from_ns,113836
hymettus_cbf,bench_workload_to_ns,154060
hymettus_cbf,cell_area_um2,1.16339e+06
hymettus_cbf,core_area_um2,3.31287e+06
hymettus_cbf,die_area_um2,3.39386e+06
hymettus_cbf,excepted_endpoints,1852
hymettus_cbf,exceptions,11
hymettus_cbf,hold_slack_ns,0.057498
hymettus_cbf,latency_spread_cycles,0
hymettus_cbf,max_delays_ns,7.1428
hymettus_cbf,period_ns,7.1428
hymettus_cbf,power_mw,144.606
hymettus_cbf,setup_slack_ns,0.207962
hymettus_cbf,synth_cells,34366
hymettus_cbf,timed_endpoints,81463
hymettus_cbf,wire_length_um,2.70034e+06
hymettus_cbf_eco,bench_cycles_per_output,2
hymettus_cbf_eco,bench_lane0_deadline_cycles,13
hymettus_cbf_eco,bench_latency_cycles,1057
hymettus_cbf_eco,bench_workload_from_ns,113836
hymettus_cbf_eco,bench_workload_to_ns,154060
hymettus_cbf_eco,cell_area_um2,1.16455e+06
hymettus_cbf_eco,core_area_um2,3.31287e+06
hymettus_cbf_eco,die_area_um2,3.39386e+06
hymettus_cbf_eco,excepted_endpoints,1864
hymettus_cbf_eco,exceptions,11
hymettus_cbf_eco,hold_slack_ns,0.024898
hymettus_cbf_eco,latency_spread_cycles,0
hymettus_cbf_eco,max_delays_ns,7.1428
hymettus_cbf_eco,period_ns,7.1428
hymettus_cbf_eco,power_mw,144.728
hymettus_cbf_eco,setup_slack_ns,0.188438
hymettus_cbf_eco,synth_cells,34615
hymettus_cbf_eco,timed_endpoints,81493
hymettus_cbf_eco,wire_length_um,2.71362e+06
hymettus_cbf_rounding,bench_cycles_per_output,2
hymettus_cbf_rounding,bench_lane0_deadline_cycles,13
hymettus_cbf_rounding,bench_latency_cycles,1057
hymettus_cbf_rounding,bench_workload_from_ns,113836
hymettus_cbf_rounding,bench_workload_to_ns,154060
hymettus_cbf_rounding,cell_area_um2,1.16415e+06
hymettus_cbf_rounding,core_area_um2,3.31287e+06
hymettus_cbf_rounding,die_area_um2,3.39386e+06
hymettus_cbf_rounding,excepted_endpoints,1852
hymettus_cbf_rounding,exceptions,11
hymettus_cbf_rounding,hold_slack_ns,0.05789
hymettus_cbf_rounding,latency_spread_cycles,0
hymettus_cbf_rounding,max_delays_ns,7.1428
hymettus_cbf_rounding,period_ns,7.1428
hymettus_cbf_rounding,setup_slack_ns,0.207962
hymettus_cbf_rounding,synth_cells,34464
hymettus_cbf_rounding,timed_endpoints,81463
hymettus_cbf_t8,bench_cycles_per_output,2
hymettus_cbf_t8,bench_lane0_deadline_cycles,13
hymettus_cbf_t8,bench_latency_cycles,1058
hymettus_cbf_t8,bench_workload_from_ns,113843
hymettus_cbf_t8,bench_workload_to_ns,154067
hymettus_cbf_t8,cell_area_um2,1.17224e+06
hymettus_cbf_t8,core_area_um2,3.63824e+06
hymettus_cbf_t8,die_area_um2,3.72308e+06
hymettus_cbf_t8,excepted_endpoints,1888
hymettus_cbf_t8,exceptions,11
hymettus_cbf_t8,hold_slack_ns,0.04084
hymettus_cbf_t8,latency_spread_cycles,0
hymettus_cbf_t8,max_delays_ns,7.1428
hymettus_cbf_t8,period_ns,7.1428
hymettus_cbf_t8,power_mw,93.5713
hymettus_cbf_t8,setup_slack_ns,0.18195
hymettus_cbf_t8,synth_cells,38224
hymettus_cbf_t8,timed_endpoints,84305
hymettus_cbf_t8,wire_length_um,2.97176e+06
