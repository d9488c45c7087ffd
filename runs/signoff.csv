name,figure,value
brenta_era,bench_cycles,5761
brenta_era,bench_ingress_latency_cycles,9
brenta_era,bench_payload_gbps,418
brenta_era,bench_xoff_latency_cycles,4
brenta_era,cell_area_um2,17169.3
brenta_era,core_area_um2,59671
brenta_era,die_area_um2,60740.7
brenta_era,excepted_endpoints,474
brenta_era,exceptions,10
brenta_era,hold_slack_ns,0.010865
brenta_era,max_delays_ns,1.176
brenta_era,period_ns,1.176
brenta_era,power_mw,148.751
brenta_era,setup_slack_ns,0.067345
brenta_era,synth_cells,94658
brenta_era,timed_endpoints,93300
brenta_era,wire_length_um,1.26502e+06
