name,figure,value
brenta_era,bench_cycles,5761
brenta_era,bench_ingress_latency_cycles,9
brenta_era,bench_payload_gbps,418
brenta_era,bench_xoff_latency_cycles,4
brenta_era,cell_area_um2,17265
brenta_era,core_area_um2,59671
brenta_era,die_area_um2,60740.7
brenta_era,excepted_endpoints,474
brenta_era,exceptions,10
brenta_era,hold_slack_ns,0.011018
brenta_era,max_delays_ns,1.176
brenta_era,period_ns,1.176
brenta_era,power_mw,149.17
brenta_era,setup_slack_ns,0.058896
brenta_era,synth_cells,94291
brenta_era,timed_endpoints,93328
brenta_era,wire_length_um,1.29001e+06
brenta_era_c64,bench_cycles,5812
brenta_era_c64,bench_ingress_latency_cycles,9
brenta_era_c64,bench_late_rows_after_afull,2
brenta_era_c64,bench_payload_gbps,417.1
brenta_era_c64,bench_xoff_latency_cycles,5
brenta_era_c64,cell_area_um2,19478.6
brenta_era_c64,core_area_um2,64001.6
brenta_era_c64,die_area_um2,65109.1
brenta_era_c64,excepted_endpoints,486
brenta_era_c64,exceptions,10
brenta_era_c64,hold_slack_ns,0.010945
brenta_era_c64,max_delays_ns,1.176
brenta_era_c64,period_ns,1.176
brenta_era_c64,power_mw,150.697
brenta_era_c64,setup_slack_ns,0.053148
brenta_era_c64,synth_cells,105307
brenta_era_c64,timed_endpoints,102894
brenta_era_c64,wire_length_um,1.45434e+06
