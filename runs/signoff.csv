name,figure,value
erb,bench_capture_responses_per_core_cycle,2
erb,bench_idle_from_ns,1965.9
erb,bench_idle_to_ns,5964.9
erb,bench_ingest_records_per_host_cycle,2
erb,bench_workload_from_ns,416.4
erb,bench_workload_to_ns,5097.4
erb,cell_area_um2,12724.1
erb,core_area_um2,24978.4
erb,die_area_um2,26381.8
erb,excepted_endpoints,7880
erb,exceptions,33
erb,hold_slack_ns,0.005847
erb,max_delays_ns,16.25
erb,period_ns,1.25
erb,power_mw,92.0782
erb,setup_slack_ns,0.021767
erb,synth_cells,60849
erb,timed_endpoints,100776
erb,wire_length_um,576358
