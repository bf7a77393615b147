name,figure,value
erb,bench_capture_responses_per_core_cycle,2
erb,bench_idle_from_ns,1965.9
erb,bench_idle_to_ns,5964.9
erb,bench_ingest_records_per_host_cycle,2
erb,bench_workload_from_ns,416.4
erb,bench_workload_to_ns,5097.4
erb,cell_area_um2,11587.8
erb,core_area_um2,24978.4
erb,die_area_um2,26381.8
erb,excepted_endpoints,6494
erb,exceptions,33
erb,hold_slack_ns,0.001919
erb,max_delays_ns,16.25
erb,period_ns,1.25
erb,power_mw,61.5534
erb,setup_slack_ns,0.010341
erb,synth_cells,60718
erb,timed_endpoints,101079
erb,wire_length_um,662550
erb_eco1,bench_capture_responses_per_core_cycle,2
erb_eco1,bench_idle_from_ns,1965.9
erb_eco1,bench_idle_to_ns,5964.9
erb_eco1,bench_ingest_records_per_host_cycle,2
erb_eco1,bench_workload_from_ns,416.4
erb_eco1,bench_workload_to_ns,5097.4
erb_eco1,cell_area_um2,12836.4
erb_eco1,core_area_um2,24978.4
erb_eco1,die_area_um2,26381.8
erb_eco1,excepted_endpoints,7904
erb_eco1,exceptions,33
erb_eco1,hold_slack_ns,0.008588
erb_eco1,max_delays_ns,16.25
erb_eco1,period_ns,1.25
erb_eco1,power_mw,62.7335
erb_eco1,setup_slack_ns,0.014755
erb_eco1,synth_cells,61406
erb_eco1,timed_endpoints,100839
erb_eco1,wire_length_um,593039
