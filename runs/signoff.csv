name,figure,value
hymettus_cbf,bench_cycles_per_output,2
hymettus_cbf,bench_lane0_deadline_cycles,13
hymettus_cbf,bench_latency_cycles,1057
hymettus_cbf,bench_workload_from_ns,113836
hymettus_cbf,bench_workload_to_ns,154060
hymettus_cbf,cell_area_um2,1.16119e+06
hymettus_cbf,core_area_um2,3.31287e+06
hymettus_cbf,die_area_um2,3.39386e+06
hymettus_cbf,excepted_endpoints,886
hymettus_cbf,exceptions,10
hymettus_cbf,hold_slack_ns,0.012019
hymettus_cbf,latency_spread_cycles,0
hymettus_cbf,max_delays_ns,7.1428
hymettus_cbf,period_ns,7.1428
hymettus_cbf,power_mw,144.332
hymettus_cbf,setup_slack_ns,0.174124
hymettus_cbf,synth_cells,34366
hymettus_cbf,timed_endpoints,46832
hymettus_cbf,wire_length_um,2.69787e+06
hymettus_cbf_eco,bench_cycles_per_output,2
hymettus_cbf_eco,bench_lane0_deadline_cycles,13
hymettus_cbf_eco,bench_latency_cycles,1057
hymettus_cbf_eco,bench_workload_from_ns,113836
hymettus_cbf_eco,bench_workload_to_ns,154060
hymettus_cbf_eco,cell_area_um2,1.16238e+06
hymettus_cbf_eco,core_area_um2,3.31287e+06
hymettus_cbf_eco,die_area_um2,3.39386e+06
hymettus_cbf_eco,excepted_endpoints,894
hymettus_cbf_eco,exceptions,10
hymettus_cbf_eco,hold_slack_ns,0.011463
hymettus_cbf_eco,latency_spread_cycles,0
hymettus_cbf_eco,max_delays_ns,7.1428
hymettus_cbf_eco,period_ns,7.1428
hymettus_cbf_eco,power_mw,144.455
hymettus_cbf_eco,setup_slack_ns,0.17033
hymettus_cbf_eco,synth_cells,34615
hymettus_cbf_eco,timed_endpoints,46851
hymettus_cbf_eco,wire_length_um,2.71235e+06
hymettus_cbf_rounding,bench_cycles_per_output,2
hymettus_cbf_rounding,bench_lane0_deadline_cycles,13
hymettus_cbf_rounding,bench_latency_cycles,1057
hymettus_cbf_rounding,bench_workload_from_ns,113836
hymettus_cbf_rounding,bench_workload_to_ns,154060
hymettus_cbf_rounding,excepted_endpoints,886
hymettus_cbf_rounding,exceptions,10
hymettus_cbf_rounding,hold_slack_ns,0.011602
hymettus_cbf_rounding,max_delays_ns,7.1428
hymettus_cbf_rounding,period_ns,7.1428
hymettus_cbf_rounding,setup_slack_ns,0.174615
hymettus_cbf_rounding,synth_cells,34464
hymettus_cbf_rounding,timed_endpoints,46832
